Placement with timing repair, 86 units
======================================

The same netlist as ``place-l2`` (RTL at ``a45bf41``, 101,834 synthesized
cells at two lanes), placed on the outline of 86 width units (148.608 by
208.051 um) with the flow's timing repair after detailed placement. Flow at
commit ``4dc0d0c``.

Cause and fix
-------------

In ``place-l2`` the worst paths were the Newton unit's angle write, where the
divider's quotient flop sat far from the adder feeding ``comp_w``, and the
lanes' product sums. The first is a placement effect that buffering and
sizing mend, and a scratch run had shown the repair step closing it. We added
the repair to the placement stage and widened the outline from 83 to 86 units,
so that placement lands near 60% and leaves room for the clock tree and hold
buffers.

.. code-block:: text

   placed cells 105860
   scan flops 15693
   Design area 17172 um^2 58% utilization.
   wns max 0.0
   tns max 0.0
   worst slack min 18.1

   engine.u_peak.square_cross[1][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  630.71  614.25   16.47 (MET)
   engine.u_newton.part_num[0][0][23]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  632.64  615.43   17.21 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-l2``
     - this run
   * - outline (units)
     - 83
     - 86
   * - placed cells
     - 106,679
     - 105,860
   * - utilisation (flow's figure)
     - 64%
     - 58%
   * - setup WNS at SS
     - -62.8 ps
     - +16.5 ps
   * - setup TNS at SS
     - -1.25 ns
     - 0
   * - hold, estimate
     - -10.4 ps
     - +18.1 ps
   * - SLVT share of placed cells
     - not counted
     - 18.9% (19,981 of 105,860)

The floorplan check passes (58.5% of the 29,374 um2 core, 774 reserved M7
tracks blocked, 16 chains). Timing is at SS with placement parasitics and
ideal clocks, so the clock tree's skew and the routed parasitics are still to
come.

.. image:: place-l2-repair.png
   :width: 300

Not checked: the clock tree, routing, the fast corner, and the early sign-off
run on this DEF (it passed on ``place-l2``'s).
