Port registers at their pins
============================

Release 1.2 puts every bus bit's register next to its pin and drives every
bus output with the cell that the block's constraints assume drives each bus
input. The RTL, the constraints, the outline and the bench are those of
release 1.1. This record is the layout of that flow and its sign-off.

Release 1.1 as measured
-----------------------

The routed DEF of release 1.1 was rebuilt from ``134dd02`` (SHA-256
``ed62efc4b807ab2f``, equal to run ``gate-l2``) and measured with the two new
rules of the floorplan check, ``port_registers`` and ``port_buffers``. Each
bit's register is found from its port net through buffers and inverters, and
the distance is Manhattan, from the pin's centre to the register's origin.
322 of the 402 bits were more than 10 um from their pins, on the placed and
the routed DEF alike, and both rules failed:

.. code-block:: text

   check_floorplan: 10 passed, 2 failed

Placement is timing-driven, and nothing held these registers to the edge,
because the port budgets of 347 ps left room. The flow's port buffering gave
each output the smallest buffer and upsized it only on long pin nets. The
bus capacitance rule of the Liberty check failed on the committed views of
release 1.1 (``207 of 603 bus input pins over 4 fF``), because an input
buffer sat next to its far register and the pin carried the wire.

Fix
---

``flow/port_strips.tcl`` runs before global placement. It walks each bus
port's net through single-input buffers and inverters to its flop (forward to
``D`` on the west inputs, back to ``QN`` on the east outputs), stops with an
error where a bit finds none or more than one, and fixes the flop in the row
nearest its pin, in pin order, from 3.0 um inside the west core edge or up to
1.5 um inside the east one. The sizes are derived under Port registers in the
specification's floorplan section. ``flow/port_buffers.tcl`` then gives every
bus output's port buffer the master ``BUFx4_ASAP7_75t_L`` and keeps it and its
pin net from repair.

The first layout of that flow (the same flow without the stage below) passed
sign-off's slack check with thin margins, on paths far from the strips:

.. code-block:: text

   setup/func/SS | 0.009552 ns, engine.u_peak.rounded[1][2]$_DFF_P_/QN to engine.u_peak.square_cross[1][24]$_DFF_P_/D
   hold/func/FF  | 0.001299 ns, engine.g_lane[0].u_lane.u_steer_b.u_sincos.steer[2]$_DFF_P_/QN to engine.g_lane[0].u_lane.atom_b_at[7][3]$_DFF_P_/SI

The worst hold path is a scan input with no hold buffer, whose capture flop
is clocked 27 ps after its launch flop on the routed layout. Repair before
routing works on estimated wires, so any new placement can leave a few such
paths below the margins. The flow therefore gained a repair stage
on the routed layout (``make eco``), which repairs setup and hold to the
flow's own margins (20 and 12 ps) on extracted parasitics, routes the changed
nets and lays the fillers again. On this layout it read 4.3 ps of setup and
1.2 ps of hold before and 22.2 and 11.2 ps after, in two rounds. Without SLVT
cells the same stage gained 0.2 ps of setup, so the stage alone may use them.
It swapped about 1,200 cells to SLVT, and the share rose from 14.7% to 15.6%.

Results
-------

``make final`` with eight threads ran from an empty layout folder to GDS in
10 min 48 s (the repair stage took under a minute). The whole sign-off with
``--record`` ran on that layout, and the project's checks on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``gate-l2``)
     - this run
   * - bus pin to register, det_in (min, mean, max)
     - 2.7, 10.8, 30.9 um
     - 5.1, 5.7, 7.1 um
   * - res_in
     - 52.7, 86.2, 115.9 um
     - 5.1, 5.7, 7.1 um
   * - det_out
     - 73.4, 97.6, 119.1 um
     - 4.9, 5.6, 7.0 um
   * - res_out
     - 21.2, 31.8, 58.8 um
     - 4.9, 5.6, 7.0 um
   * - bus output drivers
     - 144 BUFx2, 57 HB1xp67
     - 201 BUFx4_ASAP7_75t_L
   * - bus input pin capacitance, SS (det_in, res_in)
     - 0.48 to 3.39 fF, 7.95 to 22.10 fF
     - 0.47 to 1.09 fF, 0.50 to 0.95 fF
   * - bus output pin capacitance, SS (det_out, res_out)
     - 9.43 to 22.71 fF, 0.20 to 7.90 fF
     - 0.17 to 0.33 fF, 0.17 to 0.28 fF
   * - setup slack, func, SS (sign-off)
     - +17.5 ps
     - +21.3 ps
   * - hold slack, func, FF (sign-off)
     - +5.7 ps
     - +11.0 ps
   * - power, workload at TT
     - 59.53 mW
     - 60.34 mW (goal 68)
   * - clock insertion at SS, skew
     - 306 to 329 ps, 22.5 ps
     - 304 to 339 ps, 34.2 ps
   * - clock insertion at FF, skew
     - 180 to 199 ps, 19.1 ps
     - 180 to 205 ps, 24.6 ps
   * - utilisation, SLVT share
     - 62.8%, 14.8%
     - 62.9%, 15.6%
   * - placed standard cells
     - 116,578
     - 117,244
   * - static drop, VDD and VSS
     - 0.40%, 0.52%
     - 0.46%, 0.35%
   * - abstract (LEF)
     - 
     - byte for byte that of release 1.1

The distances of release 1.1 are those of its routed DEF. The pin
capacitances are those of the committed views, from the bus capacitance check
of ``make check-liberty``. The TT and FF views give each figure within
0.07 fF of SS.

The west inputs pass 1,108 buffers between pin and register (the input
buffer and four to six hold buffers a bit), all of them within 11.2 um of the
west edge (mean x = 5.0 um). 717 stand between the core edge and the flops'
column at x = 5.18 um, and the legaliser put the other 391 beside or just
east of the flops, still in the rows west of the detection buffer.

Two abutted copies
------------------

``make pair-timing``, slack in ps. "All" is the worst path anywhere in the
pair, "boundary" the worst path from copy A into copy B, and the skew is
copy B's ``core_clk`` against copy A's.

.. list-table::
   :header-rows: 1

   * - skew of B
     - layout
     - setup SS, all
     - setup SS, boundary
     - hold SS, boundary
     - hold FF, all
     - hold FF, boundary
   * - 0
     - release 1.1
     - 12.63
     - 18.69
     - 259.27
     - 5.79
     - 114.07
   * - 0
     - this run
     - 20.82
     - 233.44
     - 221.53
     - 11.20
     - 98.02
   * - +15
     - release 1.1
     - 12.63
     - 33.69
     - 244.27
     - 5.79
     - 99.07
   * - +15
     - this run
     - 20.82
     - 248.44
     - 206.53
     - 11.20
     - 83.02
   * - -15
     - release 1.1
     - 3.69
     - 3.69
     - 274.27
     - 5.79
     - 129.07
   * - -15
     - this run
     - 20.82
     - 218.44
     - 236.53
     - 11.20
     - 113.02

Boundary setup at the 15 ps skew limit rose from 3.7 to 218.4 ps: copy A's
output flop now stands 5 to 7 um from its pin behind a ``BUFx4``, and copy
B's input buffer loads the pin with under 1.2 fF. On the worst boundary hold
path at FF (``feedthrough.out_data[14]`` of copy A to ``beat_data[14]`` of
copy B, +15 ps skew) the clock to output of copy A is 54.2 ps from the
flop's clock pin to the pin (30.4 ps clock to QN, 8.6 ps inverter, 15.1 ps
port buffer), and hold rests on copy B's input buffer and four hold buffers
(87.9 ps together), for 83.0 ps of slack.

Project checks
--------------

.. code-block:: text

   route check: setup 20.91 ps, hold 11.2 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   PASS port_registers: 402 bus bits, 0 over 10 um from pin centre to register origin; det_in 132 bits, min 5.1, mean 5.7, max 7.1 um; res_in 69 bits, min 5.1, mean 5.7, max 7.1 um; det_out 132 bits, min 4.9, mean 5.6, max 7.0 um; res_out 69 bits, min 4.9, mean 5.6, max 7.0 um
   PASS port_buffers: 201 bus outputs by driving cell: BUFx4_ASAP7_75t_L 201; BUFx4_ASAP7_75t_L required, the driving cell of the SDC
   check_floorplan: 12 passed, 0 failed
   PASS clock check at SS, FF (insertion <= 380 ps, skew <= 60 ps)
   PASS gate check at SS (58 gates, worst enable slack 50.0 ps, 14666 flops behind gates)
   PASS liberty check SS: 4160 arcs within 10 ps
   PASS liberty check TT: 4160 arcs within 10 ps
   PASS liberty check FF: 4160 arcs within 10 ps
   PASS bus capacitance: 603 bus input pins at SS, TT and FF at most 4 fF
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   PASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, filled and switching
   PASS scan shift of build/layout/final.v

The bad-input runs of the new rules: the floorplan mutants (a register 11 um
from its pin, an input reaching two registers or none, outputs on a
``BUFx2`` and an ``HB1xp67``) each fail their rule alone, and the bus
capacitance rule fails on the SS view with ``res_in_data[0]`` raised to 40 fF
(``make check-liberty-bad``).

Sign-off
--------

The whole run, ``signoff run signoff/kivu_doa.toml --record``, took 45 min
beside the scan simulation on this layout with the views of ``make views`` committed, and wrote its
figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS kivu_doa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS  0.021261 ns, det_in_data[93] to feedthrough.beat_data[93]$_DFF_P_/D
   hold/func/FF   0.011047 ns, engine.u_newton.group_m2[1][0][46]$_DFF_P_/QN to engine.u_newton.sum_total_m2[0][46]$_DFF_P_/D
   port_skew/func/SS/core_clk  0.01623 ns (at most 0.034722); 0 of 433 port registers over
   drop/VDD 0.45614 % (at most 1), drop/VSS 0.34657 % (at most 1)
   power total 60.34 mW on the run test=workload, mode func, corner TT

The worst setup path at SS is now a west input into its strip flop, with
21.3 ps left: the input's hold buffers, which the -15 ps minimum input delay
asks for, stand on the same path as its 347 ps budget. Power rose by 0.8 mW
over release 1.1. It was not broken down by group, and the likely causes are
the 201 ``BUFx4`` port buffers, the west inputs' hold buffers and the SLVT
cells of the repair stage. The port registers'
clock arrivals at SS lie within 16.2 ps of the mean, against 30 ps.


Pictures
--------

.. image:: strip-l2.png

.. image:: strip-l2-congestion.png

What was not checked
--------------------

The strips were checked at R0 only, like the rest of the abutment, and four
copies were not timed together. The boundary figures rest on each copy's own
extraction, joined at the abutted pins.
