Placement at two lanes
======================

The layout flow run through placement on the whole design at ``LANES = 2``,
from a clean export of commit ``a45bf41`` (``make synth place picture
check-floorplan``, then ``make check-floorplan-mutants`` and ``make early``,
eight threads). Synthesis, floorplan and placement took under a minute
together. The die is 83 width units, 143.424 by 200.794 um, as ``flow/config.mk``
holds it at that commit. Banks now follow the lane rows (lane 0 north with
banks 0, 2, 4 and 6, lane 1 south with the odd banks), which is new since
``trial-l2``.

.. code-block:: text

   cells 101844
   registers 15693
   placed cells 106679
   scan flops 15693
   Design area 17603 um^2 64% utilization.
   wns max -62.8
   tns max -1247.2
   worst slack min -10.4

.. list-table::
   :header-rows: 1

   * - figure
     - ``trial-l2`` (4fed0d9)
     - this run (a45bf41)
   * - synthesized cells
     - 99,249
     - 101,844
   * - placed cells
     - 104,739
     - 106,679
   * - placed over synthesized
     - 1.055
     - 1.047
   * - utilisation (cells, taps and macros over the core)
     - 63.1%
     - 64.5%
   * - setup WNS at SS
     - -105.6 ps
     - -62.8 ps
   * - setup TNS at SS
     - -31.8 ns
     - -1.25 ns
   * - failing setup endpoints
     - not recorded
     - 69

Timing is at the SS corner with placement parasitics and ideal clocks, after
the scan swap and with the SDC's uncertainty (20.8 ps setup on ``core_clk``)
and derates (5%, and 10% on the SRAMs). The clock gates are in the netlist,
and ``scan_en`` is held at 0 by the SDC. Most of the gain over ``trial-l2``
comes from the RTL's timing work between the two commits.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``engine.u_newton.comp_w[15]``, from ``divider.quotient[1]``
     - -62.8
   * - ``engine.u_newton.comp_w[31]``
     - -62.1
   * - ``engine.g_lane[1].u_lane.u_product.full_sum[1][24]``
     - -57.7
   * - ``engine.g_lane[0].u_lane.u_product.full_sum[0][18]``
     - -52.1

The angle write loses 183 ps in its first two stages. The divider's quotient
flop drives 7.5 fF and the BUFx3 that the repair put after it 19.6 fF,
because the flop sits far from the adder that feeds ``comp_w``. The six carry stages after it
are the RTL's. The lane endpoints are the product's final sum.

In a scratch copy, the flow's optional ``place_repair_timing`` step on this
placement reached +14.6 ps WNS and no failing endpoint, at 2.3% less area
(893 buffers in, 1,547 out, 43,542 cells resized), plus 16 hold buffers on
short scan paths into SI. That step is not part of ``make place``, since the
stock flow repairs setup after the clock tree.

Floorplan sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - why
   * - width unit
     - 1.728 um
     - 32 sites of 0.054 um and 27 M7 tracks of 0.064 um, so the M7 pattern
       continues across abutted copies
   * - outline
     - 83 x 1.728 by 1.4 times that
     - the placed area of 17,603 um2 wants 29,300 um2 of core at 60%, which
       is 86 units; 83 gives 64.5%
   * - core margin
     - 2.16 um
     - 8 rows, 40 sites and 45 M4 tracks, so rows, sites and M4 tracks share
       one grid with the die
   * - macro halo
     - 2 um all round
     - rows shorter than 14 um are dropped by the tap step
   * - detection buffer column
     - x = 11 units (19.008 um)
     - leaves 14.85 um of rows west of it for the port registers
   * - bank columns
     - 2 um either side of the centre line, from H/8 off the middle
     - back to back, pins facing the lane logic
   * - bus pins
     - 201 a side on M4, every 4 tracks (0.192 um)
     - a 38.4 um band centred on the edge, the same tracks west and east
   * - north pins
     - 121 on M5, at least 6 tracks (0.288 um) apart
     - register port, clocks and resets in the middle, each core chain's
       scan pair above its strip
   * - M7 straps
     - one track each, VDD on index mod 3 = 0, VSS on mod 3 = 1, every 3.456 um
     - index mod 3 = 2 is the SoC's and carries a blockage over the whole height
   * - M8 and M9 straps
     - 1.6 um, 12.096 um pitch (7 units), VDD and VSS 6.048 um apart
     - M9 straps are the supply pins

Checks
------

``make check-floorplan`` passed all seven groups: utilisation 64.5% of a
27,305 um2 core, no cell in a halo and 1,296 rows of at least 14 um, 201 west
and 201 east pins matched in layer, offset and order in the band from 81.2 to
119.6 um, nothing south, both buffer macros with pins east and the banks in
their rows and columns, 15,693 of 15,693 scan flops on 16 chains (1,035 or
1,036 ``core_clk`` flops each, 166 ``cfg_clk`` flops on chain 15, no chain
ending on a flop that captures across clocks), 15 clock gates on the
``scan_en`` tree (widest net 46 loads), signals up to M7 and all 747 reserved
M7 tracks blocked. ``make check-floorplan-mutants`` made seven bad inputs from
this DEF and the check rejected each:

.. code-block:: text

   PASS west pin moved: exit 1, FAIL pins: 201 west, 201 east, 121 north pins, band 81.2 to 119.6 um
   PASS wire on a reserved M7 track: exit 1, FAIL reserved_tracks: 747 reserved M7 tracks, ...
   PASS detection buffer turned: exit 1, FAIL macros: 2 detection buffer and 8 bank macros, 2 lanes
   PASS scan chain broken: exit 1, FAIL scan: 14929 of 15693 scan flops on 16 chains ...
   PASS DEF cut short: exit 2, ERROR check_floorplan can't run: ... unparsed line: ...
   PASS unknown DEF section: exit 2, ERROR check_floorplan can't run: ... unparsed line: SCANCHAINS 0 ;
   PASS missing DEF: exit 2, ERROR check_floorplan can't run: ... No such file or directory ...

``make early`` passed placement (taps), constrained, exceptions and sdc. Its
lock check was not applicable, because the export had no copy of the
locked files beside it. Each SRAM gets 14 or more M4 to M5 vias on each supply.

.. image:: place-l2.png
   :width: 300

Open
----

* Utilisation is 64.5%, over the 60% aimed at for placement. 86 units would
  give about 59.7% (tried on a netlist synthesized from the working tree
  shortly before this commit, not on the commit itself). Commit ``415fa30`` says 86 in its message but left the outline at
  83.
* Hold was only estimated (-10.4 ps on scan inputs, ideal clocks). Clock tree,
  routing, the fast corner, IR drop and DRC were not run.
* The picture shows the placement density map, since cells are not drawn
  one by one at 0.3 um a pixel.
