First full pass
===============

The whole design at two lanes taken from the netlist of ``place-l2-final``
through the clock tree, routing and GDS, and the whole sign-off run on it in
both modes at every corner. Flow at commit ``25f17c1`` (``make final``, eight
threads), sign-off with four.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. A BUFx16f root at the
centre of the core is placed before the tree is built, so the tree builder
buffers the wire from the pin down to it and grows the rest from the centre.
Buffers are LVT only, clock wire is estimated at M5's resistance, and skew is
bounded to 40 ps. The tree has 666 buffers and 8 levels for 15,706 sinks.

.. code-block:: text

   Clock net "core_clk"  Sinks 15706  Leaf buffers 581  Path depth 7 - 8
   Latency 325.3 - 339.2 ps, skew 13.9 ps, largest slew at a register 37.9 ps
   Clock net "cfg_clk"   Sinks 166    Latency 88.9 - 90.1 ps, skew 1.2 ps

Routing
-------

Global routing ended with no overflow (5 tracks on 5 gcell edges before the
last pass) and detailed routing with no marker. The congestion map shows the
centre between the residual banks, where the lanes and the Newton unit meet,
as the densest part.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   slew/func/SS: 8 pins over; worst
         engine.g_lane[1].u_lane.position_at[2][2]$_DFF_P_/SE 0.552 ns (at most 0.32)
   FAIL  ir           drop/VDD: 1.6374 % (at most 1), 11.5 mV at
         engine.u_store.g_bank[1].u_sram.u_macro (69.244, 72.24)
   FAIL  drc          rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at
         least two opposite sides : 11nm' at (81.87, 204.52) ...
   FAIL  equiv, rtl   16 of 251 outputs differ: scan_out[0] ...
   FAIL  structure    2 unread inputs not listed: cfg_addr[0], cfg_addr[1]
   SIGNOFF FAIL kivu_doa (not signed off)

The coverage, mutant and netlist-simulation checks failed for a reason
outside the layout: the Newton step changed in the RTL and the model while
the run was going, so the netlists met the new expected words. The exception
check failed for the same reason, on an SDC edited during the run.

Causes and fixes:

* The scan enable: the constraints hold ``scan_en`` at 0, so no repair ever
  saw the slew on its tree. The flow now lifts that case analysis for one
  repair of slew and load behind the clock tree.
* The drop sat on the eight 32x46 macros (10 to 11.5 mV against 4 to 5 mV in
  the logic around them). A macro is only 6.08 um wide, so the core's M5
  straps at 5.4 um met its M4 bars once for each supply. The macro grid now
  has its own M5 straps at 1.08 um, joined to M6.
* The V7 markers sit at the top end of M7 straps that the grid trimmed at
  their last M8 via. The M7 straps now run to the core's edge.
* Scan and the unused address bits: the configuration now lists the scan
  that is inserted after synthesis, and the two byte-address bits that the
  interface ignores.

Reserved M7 tracks
------------------

A copy of this layout with every reserved M7 track filled, extracted with
couplings, met timing with the tracks quiet but missed setup by 59.9 ps at SS
(213 endpoints) and hold by 11.1 ps at FF with the couplings to the tracks
doubled for setup and removed for hold, as for a bus switching against the
block. Every M7 track of the block lies beside a reserved one, so the next
run keeps signals on M2 to M6.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - placed cells (sign-off)
     - 111,436
   * - utilisation (cells, taps, macros over the core)
     - 60.8%
   * - setup slack, func, SS (sign-off)
     - +15.9 ps
   * - hold slack, func, FF (sign-off)
     - +8.2 ps
   * - mean clock arrival, core_clk, SS
     - 272 ps
   * - power, workload at TT
     - 79.0 mW
   * - wire, of it on M7
     - 562,914 um, 33,146 um
