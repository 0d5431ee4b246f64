Placement after the RTL timing work
===================================

The whole design at two lanes after two rounds of timing work in the lane and
the Newton unit, and with a fanout bound of 64 in the constraints. RTL and
flow at commit ``3bb8a92`` (``make synth place picture check-floorplan``,
eight threads for layout, four for synthesis).

Cause and fix
-------------

Synthesis alone had shown the lanes' product and term multiplies and the
Newton unit's normalising shift 200 ps short with ideal clocks, and placement
of ``a45bf41`` still needed the repair step to meet the clock. The lanes now
build the residual product from radix-4 digits of the steering value recoded a
cycle early and cut every multiply into 24 x 9 slices. The Newton unit splits
its normalising shift into a coarse and a fine step, forms the three possible
new angles a cycle ahead of the write, and takes the magnitude of the
numerator before the constant multiply. The synthesis estimate of the layout
went from 80 ps short (``trial-l2``) to 41 ps short, and its worst path moved
from the lanes to a port register.

The floorplan check then failed once: one scan enable net had 65 loads against
its bound of 64, because nothing bounded the fanout. The constraints now set a
fanout bound of 64, which repair keeps.

.. code-block:: text

   FLOW-040 102422 cells, 15862 of them registers, area 15988.8; the clock of
            694 ps is missed by 41 ps, by an estimate of the layout
   placed cells 105777
   Design area 17244 um^2 59% utilization.
   wns max 0.0
   tns max 0.0
   worst slack min 17.9

   engine.u_newton.solver.slice_low[28]$_DFF_P_/D   642.40  628.81   13.59 (MET)
   engine.g_lane[1].u_lane.u_term_in.full_sum[0][27]$_DFF_P_/D  642.48  626.39  16.08 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-l2-repair``
     - this run
   * - synthesized cells
     - 101,834
     - 102,412
   * - synthesis estimate of the layout
     - not recorded
     - 41 ps short
   * - placed cells
     - 105,860
     - 105,777
   * - worst setup slack at SS
     - +16.5 ps
     - +13.6 ps
   * - hold, estimate
     - +18.1 ps
     - +17.9 ps
   * - SLVT share, synthesized
     - 23.3%
     - 23.9%
   * - SLVT share, placed
     - 18.9%
     - 21.6%

Per unit the lanes hold 25,591 and 25,756 cells, the Newton unit 33,599 and
the peak selector 3,411. The floorplan check passes (58.7% of the core, 16
chains of 1,046 to 1,047 core_clk flops and one of 166 cfg_clk flops, scan
enable tree of 880 nets with at most 64 loads). Sign-off's crossing check
passes on this placed netlist (7 of 7 items, from a scratch configuration
that points at this DEF).

.. image:: place-l2-final.png
   :width: 300

Not checked: the clock tree, routing, the fast corner, and hold beyond the
placement estimate.
