Signals below M7
================

The Newton step of the second review in the RTL (``ca0b403``), and the fixes
that the first full pass called for, at the trial outline of 86 width units.
Flow at commit ``2262028`` (``make final``, eight threads), whole sign-off
with four threads and ``--record``.

Cause and fix
-------------

The first pass had its M7 signal wires, 33 mm of them, each beside a
reserved track. A copy with the reserved tracks filled and the couplings
doubled for a switching bus missed setup by 60 ps. This run routes signals on
M2 to M6 only, so M7 carries nothing but the supply straps. It routed without
a marker and came out 6 ps faster at SS than the run with M7, and the same
filled-track trial then missed setup by only 4.3 ps at SS (17 endpoints).

The scan enable's slew (0.55 ns on eight SE pins) is gone since the flow
repairs that tree once with the case analysis lifted, and the configuration's
list of inserted scan and ignored address bits cleared the equivalence,
structure and RTL checks.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           drop/VDD: 1.8204 % (at most 1), 12.7 mV at
         clkbuf_2_1_0_engine__1492_ (85.428, 62.91)
   FAIL  drc          rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 ...'
         at (81.87, 204.52) ...
   OPEN  goals        bench_detection_cycles: 16135 (at most 12000)
   SIGNOFF FAIL kivu_doa (not signed off): 25 passed; failed: ir, drc

Still open after this run:

* The drop. The macro grid's M5 straps moved the worst point off the
  macros, but the cells in the channels beside the residual banks now read
  12.7 mV, against 4 to 5 mV in most of the logic.
* V7.M7.EN.1: the three M7 straps at 81.9, 85.3 and 88.8 um still end at the
  top edge of the highest M8 strap (204.544 um), whose last V7 cut then has
  4 nm of M7 beyond it. Running the straps to the core edge did not move
  them.
* The project's own SLVT check found 26.7% of the routed standard cells in
  SLVT, against 25%: timing repair after synthesis swaps cells to SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-l2-first``
     - this run
   * - placed cells (sign-off)
     - 111,436
     - 112,017
   * - utilisation
     - 60.8%
     - 60.9%
   * - setup slack, func, SS
     - +15.9 ps
     - +17.2 ps
   * - hold slack, func, FF
     - +8.2 ps
     - +8.0 ps
   * - clock skew, port skew (sign-off)
     - not recorded
     - 15.3 ps, 5.9 ps
   * - static drop, VDD
     - 1.64%
     - 1.82%
   * - wire on M7
     - 33,146 um
     - 0
   * - filled M7 tracks, switching: setup at SS, hold at FF
     - -59.9 ps, -11.1 ps
     - -4.3 ps, +3.1 ps
