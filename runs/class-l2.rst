Coarse search by position class
===============================

The RTL with the coarse search by position class (16 coarse passes of four
class sums instead of 64) at the frozen outline of 86 width units, with the
same floorplan, grid and clock tree as ``freeze-l2``. Flow at commit
``d2ea044`` (``make final``, eight threads), whole sign-off with four threads
and ``--record``.

Area
----

The frozen layout filled 62.35% of its core, and the floorplan check stops at
63%, so the change had about 190 um2 of room. Its first cut synthesized
528 um2 larger and routed at 63.8%. Each trial below ran the whole flow to GDS
in a folder of its own, and was judged on the routed area and the flow's last
setup figure at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - synthesis (um2)
     - routed (um2)
     - utilisation
     - setup, SS (flow)
   * - ``freeze-l2`` (64 coarse passes)
     - 16,003
     - 18,315
     - 62.35%
     - +13.8 ps
   * - first cut: class selects at the accumulators, peak c carried down
       four stages, 34-bit combine
     - 16,531
     - 18,746
     - 63.8%
     - +16.8 ps
   * - zoom c from the held total, class masks in the term registers,
       30-bit combine
     - 16,260
     - 18,534
     - 63.1%
     - -3.7 ps
   * - and the masks on registered moment weights, 29-bit S3 accumulator
     - 16,300
     - 18,513
     - 63.02%
     - +12.8 ps
   * - and repair of every endpoint cut to 20% or 50% (not kept)
     - 16,260
     - 18,597, 18,561
     - 63.3%, 63.2%
     - -5.0, +0.2 ps
   * - and the hold-buffer cells (``HB*xp67``) freed (not kept)
     - 16,300
     - 18,669
     - 63.6%
     - not read
   * - and hold repaired 10 ps past zero instead of 15
     - 16,300
     - 18,399
     - 62.6%
     - +13.3 ps
   * - and setup repaired 15 ps past zero instead of 20 (not kept)
     - 16,300
     - 18,443
     - 62.8%
     - +10.1 ps
   * - hold margin 12 ps (this run)
     - 16,300
     - 18,471
     - 62.9%
     - +13.3 ps

The first cut's selects sat in front of the accumulator adders, inside the
Newton loop's accumulation stage, and synthesis grew the lanes by about
190 um2 each to keep their timing. The second trial moved the m2 select
behind the S13 multiply instead, which the flow left at -3.7 ps
(``position_at[13]`` through the multiply to ``m2_term``). With the coarse
weights registered a stage ahead (1 for the m1 multiply, 1 for class 2 in the
m2 multiply), both multiplies keep their old timing.

Most of the rest was hold buffers. The layout held about 5,700 of them, and
3,400 drive scan inputs, where each chain step joins two neighbouring flops.
A hold margin of 15 ps had left sign-off's worst hold at +6.1 ps on such a
step. Since every reserved M7 track is shielded, the SoC's switching wires
take only 1.7 ps of hold (run ``freeze-l2``), so a margin of 12 ps keeps room
for them and for the pair, and leaves 4,947 hold buffers, about 750 fewer. Freeing the
platform's delay cells gave a larger layout, because the repair still chose
buffers and the delay cells added area of their own.

Scan enable slew
----------------

The first whole sign-off of this layout failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/SS: 11 pins over; worst rebuffer7913/A 0.3282 ns (at most 0.32)
   SIGNOFF FAIL kivu_doa (not signed off): 27 passed; failed: electrical

``rebuffer7911``, an ``INVx1``, drove ten inverters of the scan enable tree.
The timing repair after global routing had built it, and it saw the tree
only as constant nets, since the functional constraints hold ``scan_en`` at
0. The repair behind the clock tree already lifts that case analysis for one
repair of slew and load. ``flow/grt_repair.tcl`` now does the same after the
global route's timing repair, with the same margins, and routes the changed
nets: 6 cells resized and 3 buffers added, area unchanged at 18,471 um2, and no
slew or load violation in OpenSTA on the flow's extraction at SS.

Sign-off
--------

The second whole run, on the layout with the scan enable repair, passed every
check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
         bench_detection_cycles pass 10074 (at most 12000)
   SIGNOFF PASS kivu_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``freeze-l2``
     - this run
   * - four-target detection (bench)
     - 16,135 cycles
     - 10,074 cycles
   * - synthesized cells (sign-off)
     - 102,685
     - 104,860
   * - placed standard cells
     - 115,808
     - 116,468
   * - utilisation
     - 62.4% (86 units)
     - 62.9% (86 units)
   * - setup slack, func, SS
     - +20.2 ps
     - +20.0 ps
   * - hold slack, func, SS and FF
     - +18.2 ps, +6.1 ps
     - +24.2 ps, +10.5 ps
   * - clock insertion at SS, skew at SS and FF
     - 281 to 298 ps, 16.7 ps, 13.7 ps
     - 270 to 284 ps, 14.7 ps, 17.2 ps
   * - static drop, VDD
     - 0.47% (3.3 mV)
     - 0.40% (2.8 mV)
   * - power, workload at TT
     - 80.4 mW
     - 76.6 mW
   * - DRC markers judged
     - 0
     - 0

The worst setup path is the m2 moment multiply of lane 1
(``m1_s13[1][6]`` to ``m2_term[1][30]``), and both worst hold paths end on
scan inputs. Sign-off's mutant check passes with the same four survivors as
before (31, 90, 92 and 100); ``tests/mutants`` proves 92 unobservable at two
lanes and kills 31 and 100 from a start of zeros, and 90 stays argued only.
The ``rebuilt`` check was not applicable in this run, because the views were
committed after it started.

Checks of the project on this layout
------------------------------------

.. code-block:: text

   check_floorplan: 10 passed, 0 failed  (utilisation 62.9%, SLVT 14.7%)
   core_clk 15847 pins insertion min 269.5 max 284.1 mean 277.1 ps, skew 14.7 ps (SS)
   core_clk 15847 pins insertion min 158.4 max 175.6 mean 169.2 ps, skew 17.2 ps (FF)
   route check: setup 13.25 ps, hold 8.43 ps, 0 unrouted nets, 0 router markers
   PASS liberty check SS: 4160 arcs within 10 ps  (worst -5.35 ps, res_in_data[58] setup)
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15  (worst +5.78 ps)
   switching  SS  setup  9.46   hold 22.80
   switching  FF  setup 169.33 hold  7.07
   equivalence: EQUIVALENT (exit 0), routed netlist against the RTL
   lane proof for mutant 92: PASS (k-induction), bad input FAIL as expected

The scan shift simulation of the routed netlist passed all 16 chains
(``make test-scan``).

The picture is ``class-l2.png`` and the congestion map
``class-l2-congestion.png``.
