Release 1.3 in the RTL, first layout
====================================

Run ``fold-l1`` is the first layout of the folded RTL (commit ``4f9cb3c``):
``rtl/`` and the bench are release 1.3's patched copies, and the constraints
hold the east bus outputs to no change before 15 ps after the mean
``core_clk`` arrival (``set_output_delay -min -15``) while the west inputs
may change from 0 ps. Flow and settings are release 1.2's. The layout ran
from synthesis to GDS in 5 min 32 s at eight threads, and a second run from
the floorplan gave the same DEF (SHA-256 ``7b95b73044359b8d``).

Result
------

Sign-off passed on it (``signoff run``, ``build/signoff/dev1``, 1,704 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 713 s
   PASS  rtl          7 of 7 items passed, 1213 s
   PASS  sdc          21 of 21 items passed, 1602 s
   PASS  faults       1 of 1 items passed, 81 s
   figures: ... cell_area_um2=16552 ... power_mw=60.794 ... setup_slack_ns=0.025255 hold_slack_ns=0.011474
   SIGNOFF PASS kivu_doa: 31 passed; not applicable: frozen, antenna, levels

but the floorplan check did not:

.. code-block:: text

   FAIL utilisation: 63.4% of the 29374 um2 core (18625 um2 of cells, taps and macros, fillers and decaps of 9537 um2 left out), limit 63.0%
   PASS slvt: 16.0% SLVT of 118198 placed standard cells (taps, fillers and decaps left out, macros too), LVT 47969, RVT 51294, SLVT 18935, limit 25.0%

Cause
-----

The layout holds 954 more standard cells than release 1.2's, which the same
flow rebuilds byte for byte at commit ``b9de660``. The hold cells make the
difference. They were counted from the DEFs with a short script that is not
kept, which follows each hold buffer to the register pin or port it feeds
and back to the port it comes from:

.. list-table:: Hold cells by class
   :header-rows: 1

   * - class
     - release 1.2 (``b9de660``)
     - ``fold-l1``
   * - west inputs (``det_in_*``, ``res_in_*``)
     - 907
     - 754
   * - east outputs (``det_out_*``, ``res_out_*``)
     - 0
     - 200
   * - scan inputs of registers
     - 5,646
     - 6,017
   * - other register inputs
     - 1,313
     - 1,987
   * - other ports
     - 139
     - 144
   * - all
     - 8,005
     - 9,102

The west inputs lost 153 cells with their 15 ps, and the east outputs took
200 for their new promise, as the budgets would have it. The other 1,045
came from the repair on global routes. Its first hold pass inserted 1,665
buffers (1,573 in release 1.2), and its second, after the setup repair,
found 9 ends below the 12 ps margin and inserted 1,157 buffers in 42 passes
while its worst end stayed at +2.2 ps (release 1.2: 12 ends, 12 buffers):

.. code-block:: text

   [INFO RSZ-0046] Found 9 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |   2.227 |   0.000 | engine.u_sequencer.newton_timer\[6\]$_SDFF_PP0_/SI
         41 |     375 |    1157 |            0 |    +0.5% |   2.227 |   0.000 | engine.u_sequencer.newton_timer\[6\]$_SDFF_PP0_/SI
   [INFO RSZ-0032] Inserted 1157 hold buffers.

Of that pass's buffers, 1,106 stand in front of register inputs all over the
die, at far more ends than the 9 that the pass counted below the margin: by
default the repair also keeps slack in hand beyond the margin at ends that
meet it. The routed repair later mended
``newton_timer[6]``'s scan input with two buffers on extracted wires.

The same stage run again on this layout's tree database, once as the flow has
it and once with the repair told to keep nothing in hand beyond the margin,
inserted 1,665 and 1,157 buffers against 409 and 3, for the same worst
slacks at that stage (setup +5.6 ps, hold +2.2 ps, both below their margins
and left to the routed repair), and 205 um2 less cell area. That change is
run ``fold-l2``.

Other figures
-------------

Setup +25.3 ps at SS and hold +11.5 ps at FF in sign-off, power 60.79 mW.
The east outputs' worst hold, timed in a one-off session (not a project
check) on the views' netlist and extraction with the functional constraints,
was +69.5 ps at SS and +27.3 ps at FF. Sign-off's worst output hold was on
``scan_out[9]``, +102.6 ps at SS and +47.8 ps at FF. The
pair's boundary hold at FF with copy B's clock 15 ps late was 74.96 ps. The
pair check's worst setup path inside a copy read 13.98 ps, against 30.5 ps
for the same path in the block's own timing and 36.5 ps in sign-off: the
flat timing of the pair gives two full adders (``FAx1``) on it 8.7 and
7.9 ps more delay at the same slew and load. The cause was not found.
