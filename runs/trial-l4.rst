Trial synthesis and placement at four lanes
===========================================

The first synthesis of the whole RTL, at ``LANES = 4`` and the slow corner,
and its placement, taken to measure the growth from synthesized to placed
cells and to set ``LANES`` by the size rule. RTL at commit ``bdebe94``
(before the lane and Newton area work), constraints ``cb628a6``, flow
``2e429cc``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - SLVT
   * - lane 0 to 3
     - 26,122, 25,563, 25,577, 25,142
     - 3,566 to 3,478 each
     - 30%
   * - Newton unit (divider and Gram solver)
     - 42,906
     - 6,007
     - 15.7%
   * - peak selector
     - 5,319
     - 717
     - 22.4%
   * - sequencer
     - 2,481
     - 352
     - 12.0%
   * - residual store
     - 3,904
     - 555
     - 2.8%
   * - detection buffer
     - 815
     - 132
     - 0.9%
   * - feed-through and result chain
     - 4,503
     - 713
     - 1.1%
   * - register port
     - 1,855
     - 264
     - 2.2%
   * - top, engine glue and clock gates
     - 2,159
     - 111
     - 12.0%
   * - total
     - 166,346
     - 22,917
     - 23.6%

The lanes came out at 1.6 times and the Newton unit at 4.3 times their first
estimates in the specification (16,000 and 10,000). The synthesis estimate of
the layout missed the clock by 96 ps, with the worst paths in the lanes' m2
weighting and the Newton unit's normalisation shift.

Placement
---------

.. code-block:: text

   placed cells 175949
   scan flops 23715
   Design area 27431 um^2 60% utilization.
   wns max -82.3
   tns max -64721.2
   worst slack min -10.4

The die was 107 units of 1.728 um wide (184.9 by 258.8 um). Growth from
synthesized to placed cells is 175,949 / 166,346 = 1.058.

.. image:: trial-l4-place.png
   :width: 300

Decision
--------

After the area work on the lane (28,700 to 25,250 cells per lane alone) and
the Newton unit (46,700 to 37,100 alone), the whole design synthesized to
143,716 cells at four lanes and 99,249 at two, so a lane costs about 22,200
cells and the rest about 54,800. With the measured growth of 1.058 the placed
counts come to about 105,000 at two lanes, 128,500 at three and 152,000 at
four. Two lanes come nearest the planned 86,000, so ``LANES`` is 2.

At two lanes a four-target detection takes 16,135 cycles, over the target of
12,000, so the throughput goal is open (``signoff/pending``). Three lanes would
meet it (11,558) at about 128,500 placed cells. The units' sizes against their
estimates are what limits this, and the area work goes on.

Not checked in this run: hold, clock tree, routing, and anything at the fast
corner.
