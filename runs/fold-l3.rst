Release 1.4 layout
==================

Run ``fold-l3`` is run ``fold-l2`` with the scan enable tree repaired after
the timing repair of placement (``flow/place_repair.tcl``, the
``POST_REPAIR_TIMING_POST_PLACE_TCL`` hook). The case analysis on
``scan_en`` is lifted for one ``repair_design`` and set again, as the tree
and global-route stages already do. Its layout inputs are those of commit
``05df9e2``. It is the layout of release 1.4. The layout ran from the
floorplan to GDS in 5 min 7 s at eight threads (DEF SHA-256
``c97774dae381957b``).

.. image:: fold-l3.png
   :width: 300

The congestion map after the tree is ``fold-l3-congestion.png``. Global
routing ended with 15 tracks over the adjusted capacity on 15 gcell edges,
all with free tracks, and neither routing stage left a marker.

Placement
---------

The repair found the net that the floorplan check had failed on ``fold-l2``:

.. code-block:: text

   [INFO RSZ-0035] Found 1 fanout violations.
   PASS scan_enable: 16068 SE pins (16010 scan flops, 58 clock gates), tree of 1067 nets, widest 60 loads, bound 64 from the SDC

``make check-floorplan`` passed all 12 rules on the placed DEF and its
mutants were all rejected. Everything after placement changed with it.

Checks
------

.. code-block:: text

   PASS utilisation: 62.5% of the 29374 um2 core (18371 um2 of cells, taps and macros, fillers and decaps of 9792 um2 left out), limit 63.0%
   PASS slvt: 17.0% SLVT of 115730 placed standard cells (taps, fillers and decaps left out, macros too), LVT 45671, RVT 50350, SLVT 19709, limit 25.0%
   PASS scan_enable: 16068 SE pins (16010 scan flops, 58 clock gates), tree of 958 nets, widest 60 loads, bound 64 from the SDC
   route check: setup 17.87 ps, hold 11.49 ps, 0 unrouted nets, 0 router markers (markers/last count: route 0/0, routed-repair 0/0), 10 macros, 0 loose supply pins
   route check mutants: PASS, 17 bad inputs rejected

``make check-clock`` read 314.3 to 341.2 ps of insertion at SS with 26.9 ps of
skew, and 184.8 to 209.4 ps at FF with 24.7 ps. The gate check (worst enable
slack 47.3 ps), the Liberty check (4,160 arcs within 10 ps at SS, TT and FF),
the bus capacitance check, the filled-track check, the scan shift of all 16
chains with its two bad inputs, and the bad inputs of the clock and gate
checks passed. The abstract is byte for byte release 1.3's.

.. list-table:: ``make pair-timing``, slack in ps
   :header-rows: 1

   * - skew of B
     - setup SS, all
     - setup SS, boundary
     - hold SS, boundary
     - hold FF, all
     - hold FF, boundary
   * - 0
     - 7.21
     - 236.82
     - 183.40
     - 11.41
     - 75.02
   * - +15
     - 7.21
     - 251.82
     - 168.40
     - 11.41
     - 60.02
   * - -15
     - 7.21
     - 221.82
     - 198.40
     - 11.41
     - 90.02

The pair's worst setup path inside a copy, ``insert_held`` to
``angle_choice[1][14]`` in copy B's Newton unit, reads 7.21 ps there
against 32.12 ps for the same path in sign-off, as the pair check read a
similar path low on ``fold-l1``. Its cause is not known.

.. list-table:: Hold cells by class (counted from the DEFs as in ``fold-l1.rst``)
   :header-rows: 1

   * - class
     - release 1.3
     - ``fold-l3``
   * - west inputs
     - 907
     - 749
   * - east outputs
     - 0
     - 94
   * - scan inputs of registers
     - 5,646
     - 4,699
   * - other register inputs
     - 1,313
     - 1,224
   * - other ports
     - 139
     - 133
   * - all
     - 8,005
     - 6,899

Sign-off
--------

``signoff run signoff/kivu_doa.toml --record`` (``build/signoff/dev4``,
1,857 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2380 of 49031 compare points rest on 20000 random cycles (bridge_core.bridge_rdata[0], ...)
   figures: ... cell_area_um2=16297 ... power_mw=60.661 ... setup_slack_ns=0.02125 hold_slack_ns=0.011 ...
   SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Against release 1.3 (its release run on ``b9de660``)
   :header-rows: 1

   * - figure
     - release 1.3
     - ``fold-l3``
   * - setup at SS
     - +21.35 ps
     - +21.25 ps
   * - hold at SS and FF
     - +26.7 ps and +11.05 ps
     - +27.2 ps and +11.0 ps
   * - east outputs' hold at SS and FF (sign-off ``output_hold``, -15 ps)
     - not timed at -15 ps
     - +87.0 ps and +36.9 ps
   * - pair boundary hold at FF, B 15 ps late
     - 83.02 ps
     - 60.02 ps
   * - power on the workload at TT
     - 60.375 mW
     - 60.66 mW
   * - placed standard cells
     - 117,305
     - 115,730
   * - utilisation
     - 62.9%
     - 62.5%
   * - cell area (sign-off)
     - 16,400 um2
     - 16,297 um2
   * - static drop, VDD and VSS
     - 0.46% and 0.35%
     - 0.38% and 0.40%
   * - sign-off's port register skew at FF, clock slew
     - 16.2 ps, 35.0 ps
     - 9.9 ps, 28.7 ps

Setup is 4.8 ps below ``fold-l2``'s (+26.0 ps). The worst path is inside
lane 0's term unit (``in_phase_product[0][1]`` to ``full_sum[1][38]``), next
to ``fold-l2``'s worst. Every cell after placement moved with the new
repair, and no other change was tried, since the margin stands at release
1.3's. The boundary hold of the pair fell
because the west inputs take 0 ps instead of -15 ps and carry fewer hold
cells, which is the contract's intent.
