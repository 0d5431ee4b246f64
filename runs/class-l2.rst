Coarse search by position class
===============================

The RTL with the coarse search by position class (16 coarse passes of four
class sums instead of 64) at the frozen outline of 86 width units, with the
same floorplan, grid and clock tree as ``freeze-l2``. Flow at commit
``COMMIT`` (``make final``, eight threads), whole sign-off with four threads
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

SIGNOFF_EXCERPT

Checks of the project on this layout
------------------------------------

CHECKS_EXCERPT

The picture is ``class-l2.png`` and the congestion map
``class-l2-congestion.png``.
