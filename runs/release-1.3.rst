Release 1.3
===========

Release 1.3 is commit ``b9de660``. It holds release 1.2's RTL, constraints,
bench and flow unchanged, and adds the clear on read of ``DROP_COUNT`` and
``NEWTON_MAX`` as patches in ``eco/`` and a layout patch on release 1.2's
routed DEF, with its own sign-off configuration
(``signoff/kivu_doa_eco.toml``), tests and views. The commits after it add
the patched bench's bad-input check (``make test-eco-bench-bad``) and the
documents; none changes the design, the flow or a sign-off configuration.

Release run on ``b9de660``
--------------------------

The release run took a fresh clone of ``b9de660`` with an empty build folder
and a copy of the specification's locked files beside it. It ran
``make signoff``, and then
``signoff run signoff/kivu_doa_eco.toml --release --out build/signoff_release``.
The routed DEF of release 1.2 came out byte for byte as recorded (SHA-256
``64e6b1dfd4f95063``), and the patched DEF equal to run ``eco-l1``'s
(``33e19ed128236cf6``).

.. code-block:: text

   make signoff, kivu_doa:              SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff, kivu_doa-eco:          SIGNOFF PASS kivu_doa-eco: 32 passed; not applicable: antenna, levels
   signoff run --release, kivu_doa-eco: SIGNOFF PASS kivu_doa-eco: 32 passed; not applicable: antenna, levels

Times (UTC, 24 December 2026, 15 cores):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - start and end
     - seconds
   * - ``make signoff``: synthesis, release 1.2's layout to GDS, views,
       the patched RTL, its synthesis, the layout patch, routing and views
     - 14:40 to about 15:05
     - about 1,500
   * - ``make signoff``: ``signoff run signoff/kivu_doa.toml -j 8``
     - about 15:05 to 16:06
     - 3,675 (the run's own count)
   * - ``make signoff``: ``signoff run signoff/kivu_doa_eco.toml -j 8``
     - 16:06 to 17:19:37
     - 4,379 (the run's own count)
   * - ``make signoff``: the project's checks on both layouts
     - 17:19 to 18:37:07
     - about 4,650
   * - ``signoff run signoff/kivu_doa_eco.toml --release``
     - 17:19:37 to 18:31:44
     - 4,327

The release run of the patched configuration started as soon as ``make
signoff``'s second sign-off run had printed its verdict, beside make's
remaining project checks, to gain an hour; so the two sign-off runs of the
patched configuration were never side by side, but the ``--release`` run and
the project checks were. The wrapper that waited on ``make signoff`` was
stopped for that, so make's exit status was not captured: make itself ran to
its end, its log has no make error line, and its last step printed ``PASS
eco``. The step times of make's first part come from the two sign-off runs'
own counts, since its log has no time stamps. The bench builds of ``make
test-eco-bench-bad`` (two at three threads each from 14:47 to about
15:45, then one to about 16:57) shared the machine during both sign-off runs.

Every project check of ``make signoff`` passed:

.. code-block:: text

   release 1.2's layout
   route check: setup 20.91 ps, hold 11.2 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   check_floorplan: 12 passed, 0 failed       (62.9% utilisation, 15.6% SLVT of 117244 cells)
   scan shift: 16 of 16 chains; a cut chain and a gate with its test enable tied low fail, as expected
   PASS clock check, gate check, liberty check SS/TT/FF, bus capacitance, pair timing SS/FF, m7 fill timing

   patched layout (make eco-checks, eco-equiv, test-eco-units)
   route check: setup 20.91 ps, hold 11.2 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   check_floorplan: 12 passed, 0 failed       (62.9% utilisation, 15.6% SLVT of 117305 cells)
   core_clk  15854 pins  insertion min  304.3 max  338.5 mean  318.9 ps, 0 over 380  skew  34.2 ps   (SS)
   core_clk  15854 pins  insertion min  180.3 max  205.0 mean  190.2 ps, 0 over 380  skew  24.6 ps   (FF)
   PASS gate check at SS (58 gates, worst enable slack 49.1 ps, 14666 flops behind gates)
   PASS liberty check SS, TT, FF: 4160 arcs within 10 ps
   PASS bus capacitance: 603 bus input pins at SS, TT and FF at most 4 fF
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   PASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, filled and switching
   PASS scan shift of build/eco/layout/final.v      (16 passed, 0 failed)
   eco-lef: the abstract of the patched layout equals views/kivu_doa.lef
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   eco: 6 passed, 0 failed

The ``--release`` run, in sign-off's own words (notes left out):

.. code-block:: text

   signoff 1.6d: kivu_doa-eco (block, asap7); logs in build/signoff_release
   PASS  frozen       11 of 11 items passed, 1010 s
   PASS  slack        36 of 36 items passed, 995 s
   PASS  power        4 of 4 items passed, 2414 s
   PASS  rtl          7 of 7 items passed, 4066 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 202 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=60.375 setup_slack_ns=0.021352 hold_slack_ns=0.011047 synth_cells=1.0168e+05
   goals: cells_added 61, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 133
   SIGNOFF PASS kivu_doa-eco: 32 passed; not applicable: antenna, levels

Its ``rtl`` check passed with the note that 2,098 of its 30,182 compare points
(the bridge's read data) rest on 20,000 random cycles; the equivalence
checker's proof of the routed netlist in ``make eco-equiv`` covers every output in full. Its
``record`` check noted that the project is over 3 GB, so the run's copies
lack 733 built files of over 1 MB.

.. list-table:: Release 1.2 against release 1.3 (the two sign-off runs of this release run)
   :header-rows: 1

   * - figure
     - release 1.2 (``kivu_doa``)
     - release 1.3 (``kivu_doa-eco``)
   * - setup at SS
     - +21.26 ps
     - +21.35 ps
   * - hold at FF
     - +11.05 ps
     - +11.05 ps
   * - power on the workload
     - 60.34 mW
     - 60.375 mW
   * - utilisation (floorplan check)
     - 62.9%
     - 62.9%
   * - placed standard cells
     - 117,244
     - 117,305
   * - cell area (sign-off)
     - 16,394 um2
     - 16,400 um2
   * - wire length
     - 588,160 um
     - 588,730 um

The static drop (0.46% on VDD, 0.35% on VSS) and the insertion and skew
figures are those of run ``eco-l1`` and its release 1.2 run ``strip-l2``; this
release run checked them (``ir``, ``clocks``, ``make eco-check-clock``) but
its records of them are not copied here.

CI
--

The CI run of commit ``b9de660`` (``.ci/run`` on a clean clone) passed in
2,324 s (38.7 minutes), against 40 minutes for release 1.2's. A second run of
``.ci/run``, alone on the machine with an empty home folder, on a clean clone
of ``4eaa231`` (the same steps, the equivalence verdict read through the
synthesis include) passed all 44 steps in 2,593 s (43.2 minutes). Its
longest lane was the single-thread lane after the layout: the layout check
(57 s), its mutants (1,026 s), the clock gate check (240 s) and its bad input
(245 s), which started when the layout ended at about 1,015 s.

After the release commit, the lanes changed (``41f9681``): the scan shift
runs in the simulator (about 20 s, with its two bad inputs now in CI), the
layout mutants run four at a time, and ``make eco-equiv-bad`` moved to
``make signoff``, since on a busy machine it ended INCONCLUSIVE in two CI
runs (README, Open or weak). ``.ci/run`` on a clean clone of ``41f9681``,
alone on the machine with an empty home folder, passed all 45 steps in
1,540 s (25.7 minutes), and on a clean clone of ``b22e66b`` (documents
changed only) in 1,813 s (30.2 minutes). No file that the release's layouts
or views are made from changed.

First release run, on ``f101c73``
---------------------------------

A first release run on a fresh clone of ``f101c73`` started ``make signoff``
at 08:50 on 24 December. That version ran the two sign-off runs side by side,
and the kernel ended the patched configuration's run for lack of memory, so
make exited 1 at 11:29 after ``SIGNOFF PASS kivu_doa: 30 passed``. Its
``--release`` run of the patched configuration passed with 32 checks in 4,435
s. Commit ``40221c7`` then made ``make signoff`` run the two configurations
one after the other, which is the form run above.
