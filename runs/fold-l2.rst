Release 1.3 in the RTL, repair on global routes without hold padding
=====================================================================

Run ``fold-l2`` is run ``fold-l1`` (the folded RTL and the new bus budgets)
with one change in the flow: the timing repair on global routes
(``tools/grt_timing.tcl``, in place of the stock repair of that stage) keeps
no hold slack in hand beyond the flow's 12 ps margin at ends that already
meet it. Its layout inputs are those of commit ``5349b7d``. The layout ran
from the floorplan to GDS in 3 min 57 s at eight threads.

.. image:: fold-l2.png
   :width: 300

The picture shows the routed layout. The congestion map after the tree
(``fold-l2-congestion.png``) looks as release 1.2's did, and global routing
ended with 5 tracks over the adjusted capacity on 2 gcell edges, all with
free tracks, and the detailed router with no violation.

Repair on global routes
-----------------------

.. code-block:: text

   [INFO RSZ-0046] Found 494 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 409 hold buffers.
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.

against 1,665 and 1,157 on ``fold-l1``. The routed repair then inserted
1,484 hold buffers (1,469 on ``fold-l1``) and ended at +21.43 ps of setup
and +12.14 ps of hold in the flow's own timing.

.. list-table:: Hold cells by class (counted from the DEFs as in ``fold-l1.rst``)
   :header-rows: 1

   * - class
     - release 1.2 and 1.3
     - ``fold-l1``
     - ``fold-l2``
   * - west inputs
     - 907
     - 754
     - 672
   * - east outputs
     - 0
     - 200
     - 110
   * - scan inputs of registers
     - 5,646
     - 6,017
     - 4,449
   * - other register inputs
     - 1,313
     - 1,987
     - 1,347
   * - other ports
     - 139
     - 144
     - 127
   * - all
     - 8,005
     - 9,102
     - 6,705

Release 1.3's layout (the ECO on release 1.2's) holds the same hold cells as
release 1.2's, since the patch added none.

Checks
------

``make check-layout``:

.. code-block:: text

   PASS utilisation: 62.7% of the 29374 um2 core (18422 um2 of cells, taps and macros, fillers and decaps of 9740 um2 left out), limit 63.0%
   PASS slvt: 16.4% SLVT of 115800 placed standard cells (taps, fillers and decaps left out, macros too), LVT 47958, RVT 48903, SLVT 18939, limit 25.0%
   PASS port_registers: 402 bus bits, 0 over 10 um from pin centre to register origin; det_in 132 bits, min 5.1, mean 5.7, max 7.1 um; ...

``make check-route`` and its mutants:

.. code-block:: text

   route check: setup 21.28 ps, hold 12.15 ps, 0 unrouted nets, 0 router markers (markers/last count: route 0/0, routed-repair 0/0), 10 macros, 0 loose supply pins
   route check mutants: PASS, 17 bad inputs rejected

``make check-clock`` read 305.7 to 334.3 ps of insertion at SS with 28.6 ps of
skew, and 183.1 to 203.0 ps at FF with 19.9 ps. The gate check, the Liberty
check (4,160 arcs within 10 ps at SS, TT and FF), the bus capacitance check,
the filled-track check and the scan shift of all 16 chains with its two bad
inputs passed. The abstract is byte for byte release 1.3's.

``make pair-timing``, slack in ps:

.. list-table::
   :header-rows: 1

   * - skew of B
     - setup SS, boundary
     - hold SS, boundary
     - hold FF, all
     - hold FF, boundary
   * - 0
     - 249.55
     - 176.85
     - 11.47
     - 78.10
   * - +15
     - 264.55
     - 161.85
     - 11.47
     - 63.10
   * - -15
     - 234.55
     - 191.85
     - 11.47
     - 93.10

The boundary hold at FF with B's clock 15 ps late fell from 83.02 ps
(release 1.3) to 63.10 ps, since the west inputs now take 0 ps instead of
-15 ps and carry fewer hold cells. The worst setup path inside a copy reads
13.98 ps in the pair, as on ``fold-l1`` (see there).

Sign-off
--------

The first sign-off run (``build/signoff/dev2``, 1,897 s) failed ``rtl``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1777 s
           fail registers: 742 of 14858 registers' next states differ from the RTL: engine.g_lane[0].u_lane.u_product.g_conjugate.high[0][0], ...
           note: 1164 registers of the RTL have no partner: engine.u_newton.part_num[1][64], ...
           note: 1162 registers of the final netlist have no partner: engine.g_lane[0].u_lane.u_product.g_conjugate.select_negative[0][0][0], ...
   SIGNOFF FAIL kivu_doa (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

These are the registers that release 1.3's ECO configuration listed, in ten
arrays: the lane multipliers' sign words ``high`` and ``low`` and the Newton
unit's ``full_cross``, ``full_magnitude``, ``full_negative``,
``full_square``, ``magnitude_or`` and ``sum_total_c``, ``_m1``, ``_m2``. The
synthesized netlist is the same as on ``fold-l1``, where the check paired
them and passed, so the pairing depends on the layout's netlist. Every
output was proved equal. ``signoff/kivu_doa.toml`` now lists those ten
arrays under ``[[retimed]]`` (761 registers, 19 of which the check paired),
resting on ``make equiv-routed``, and ``make signoff`` runs that proof.

The second run, with the list and ``--record`` (``build/signoff/dev3``,
2,073 s), passed, with the same figures as the first:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1966 s
           note: not a full proof: 2383 of 49031 compare points rest on 20000 random cycles (bridge_core.bridge_rdata[0], ...)
   PASS  faults       1 of 1 items passed, 86 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, record

Figures of sign-off against release 1.3 (its release run on ``b9de660``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ``fold-l2``
   * - setup at SS
     - +21.35 ps
     - +26.04 ps
   * - hold at FF
     - +11.05 ps
     - +11.61 ps
   * - east outputs' hold at SS and FF (sign-off ``output_hold``)
     - not timed at -15 ps
     - +86.6 ps and +37.9 ps
   * - power on the workload at TT
     - 60.375 mW
     - 60.43 mW
   * - placed standard cells
     - 117,305
     - 115,800
   * - utilisation
     - 62.9%
     - 62.7%
   * - cell area (sign-off)
     - 16,400 um2
     - 16,349 um2
   * - static drop, VDD and VSS
     - 0.46% and 0.35%
     - 0.32% and 0.36%

CI
--

CI on a clean clone of ``f400dc0``, with this layout, failed three steps
and was not released:

.. code-block:: text

   FAIL scan_enable: 16068 SE pins (16010 scan flops, 58 clock gates), tree of 1066 nets, widest 84 loads, bound 64 from the SDC
        net net1259 of the scan_en tree drives 84 loads
   ERROR at 45237 ps: read 0000: err 0 data 00020004, expected err 0 data 00010004
   FOURSTATE FAIL: ID reads 00020002 (at 55113, core cycle 79)

The first is the floorplan check on the placed DEF, where the timing repair
of placement had rebuffered the scan enable tree, which it sees only as
constant nets, past the fanout bound. The routed layout's tree had at most
60 loads a net, and the first layout, ``fold-l1``, has the same placement,
so it would have failed too. The other two are the bridge's unit bench and
the four-state bench, which still expected release 1.2's ``ID`` and
``DROP_COUNT``; both were brought to release 1.3's function. The flow now
repairs the scan enable tree after the timing repair of placement, as the
tree and global-route stages already did, which is run ``fold-l3``.
