Frozen outline
==============

The design at RTL freeze (RTL of ``ca0b403``) at the frozen outline of 86
width units, with the power grid, SLVT and margin changes that the two runs
before it called for. Flow at commit ``43e307e`` (``make final``, eight
threads), whole sign-off with four threads and ``--record``.

Trials
------

Each change was judged on a copy of the flow in a folder of its own, at
global and detailed route, with the flow's own drop analysis (default
activity, fed from every top strap) as a relative figure and sign-off's
``ir`` check where it counted.

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup, SS
     - drop, flow's analysis
     - SLVT share
   * - 85 units, stock margins (as ``route-l2-m6``)
     - +5.7 ps
     - 20.4%
     - 26.7% (86 units)
   * - 85 units, setup margin 20 ps, hold margin 15 ps
     - +27.1 ps
     - 22.1%
     - not counted
   * - and supply straps on every M7 track of the block
     - +32.0 ps
     - 13.3%
     - 30.8%
   * - and the macro grid's halo at 0.5 um (not kept)
     - +19.7 ps
     - 13.1%
     - not counted
   * - and SLVT barred from layout
     - +9.2 ps
     - 13.2%
     - 15.7%
   * - and M5 and M6 straps every 2.7 um
     - +17.5 ps
     - 6.4%
     - not counted
   * - 86 units, all kept changes (this run)
     - +13.8 ps
     - 6.1%
     - 14.3%

Sign-off's drop was 0.83% on the layout with the dense M7 straps and SLVT
barred, and 0.47% on this run. Repair that may swap cells into SLVT took the
routed layout to 27 to 31%, so SLVT is now barred from every layout step and
stays at what synthesis left (about 24% of its cells, 14% of the routed ones).

With supply straps on every M7 track that the block owns, each reserved
track lies between a VDD and a VSS strap. In the filled-track trial the
switching case then cost only 3 ps of setup and 1.4 ps of hold, where
``route-l2-m6`` lost 18 ps. The setup and hold repair margins (20 ps and
15 ps) stay as a reserve for the SoC's bus and for the pair.

The outline is the one nearest 62% routed utilisation in whole width units:
86 units give 62.4% (18,315 um2 of cells, taps and macros over a core of
29,374 um2), and 85 units gave 63.9%. The V7 enclosure markers of the
earlier runs are gone: the highest M8 strap no longer ends where the M7
straps stop.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        2 of 3 items passed
         fail bench_detection_cycles: 16135 (at most 12000) [open: ...]
   SIGNOFF OPEN kivu_doa (not signed off): 27 passed; open: goals

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-l2-m6``
     - this run
   * - placed cells (sign-off)
     - 112,017
     - 115,808
   * - utilisation
     - 60.9% (86 units)
     - 62.4% (86 units)
   * - setup slack, func, SS
     - +17.2 ps
     - +20.2 ps
   * - hold slack, func, FF and SS
     - +8.0 ps, +22.5 ps
     - +6.1 ps, +18.2 ps
   * - mean clock arrival, core_clk, SS and FF
     - 269 ps, not recorded
     - 275 ps, 171 ps
   * - clock skew, port skew, clock slew
     - 15.3 ps, 5.9 ps, 34.5 ps
     - 17.2 ps, 8.1 ps, 36.1 ps
   * - static drop, VDD
     - 1.82%
     - 0.47% (3.3 mV)
   * - power, workload at TT
     - 79.4 mW
     - 80.4 mW
   * - DRC markers judged
     - 3
     - 0

Sign-off's mutant check passes with four survivors noted, the same as
before the layout work: a constant bit of the residual store's write
address staging, the lane's idle-element zeroing at two lanes, and two
controls of the Newton unit's solver.

Checks of the project on this layout
------------------------------------

.. code-block:: text

   check_floorplan: 10 passed, 0 failed  (utilisation 62.4%, SLVT 14.3%)
   core_clk 15709 pins insertion min 281.2 max 297.9 mean 288.7 ps, skew 16.7 ps (SS)
   core_clk 15709 pins insertion min 168.9 max 182.6 mean 177.3 ps, skew 13.7 ps (FF)
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   Liberty against flat timing: worst difference 0.72 ps (SS, TT, FF)
   switching  SS  setup  8.12   hold 16.23
   switching  FF  setup 167.57  hold  4.40
   route check: setup 13.82 ps, hold 6.29 ps, 0 unrouted nets, 0 router markers
   equivalence: EQUIVALENT (exit 0), routed netlist against the RTL

The picture is ``freeze-l2.png`` and the congestion map, from the layout
after the clock tree routed globally again on M2 to M6,
``freeze-l2-congestion.png``. The densest gcells lie in the middle, between
the two columns of residual banks, where the lanes and the Newton unit meet.

``make signoff`` at commit ``dedca7c``, with this layout already built, ran
the whole sign-off and then the project's checks in 32 minutes and exited 0:
``SIGNOFF OPEN kivu_doa (not signed off): 28 passed; open: goals``, with the
routed-layout, layout, clock, scan shift, Liberty, pair and filled-track
checks all passing.
