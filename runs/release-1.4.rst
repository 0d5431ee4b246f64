Release 1.4
===========

Release 1.4 is commit ``0220d17``. It holds release 1.3's RTL and bench in
``rtl/`` and ``tb/``, equal to the specification's locked files, the
specification's limits file, constraints whose east bus outputs promise no
change before 15 ps after the mean ``core_clk`` arrival (the west inputs
taking 0 ps), and the layout of run ``fold-l3`` (``runs/fold-l3.rst``). The
commits after it change documents and run records only.

Release run on ``0220d17``
--------------------------

The release run took a fresh clone of ``0220d17`` with an empty build folder
and a copy of the specification's locked files beside it, ran
``make signoff``, and then
``signoff run signoff/kivu_doa.toml --release -j 8 --out build/signoff/release``.
The routed DEF came out byte for byte that of run ``fold-l3`` (SHA-256
``c97774dae381957b``).

.. code-block:: text

   make signoff:          SIGNOFF PASS kivu_doa: 31 passed; not applicable: frozen, antenna, levels
   make signoff:          make signoff exit status 0 after 2915 s
   signoff run --release: SIGNOFF PASS kivu_doa: 31 passed; not applicable: frozen, antenna, levels
   signoff run --release: exit status 0 after 1580 s
   signoff lock:          LOCK PASS (0 of 36 locked files are missing or changed)

``make signoff`` (09:47 to 10:36 UTC, 25 December 2026, 15 cores) built
synthesis, the layout to GDS and the views, ran the whole sign-off at eight
cores, and then the project's checks, which all passed:

.. code-block:: text

   route check: setup 17.87 ps, hold 11.49 ps, 0 unrouted nets, 0 router markers (markers/last count: route 0/0, routed-repair 0/0), 10 macros, 0 loose supply pins
   PASS utilisation: 62.5% of the 29374 um2 core (18371 um2 of cells, taps and macros, fillers and decaps of 9792 um2 left out), limit 63.0%
   PASS clock check at SS, FF (insertion <= 380 ps, skew <= 60 ps)
   PASS gate check at SS (58 gates, worst enable slack 47.3 ps, 14666 flops behind gates)
   PASS liberty check SS: 4160 arcs within 10 ps   (TT and FF the same)
   PASS bus capacitance: 603 bus input pins at SS, TT and FF at most 4 fF
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   PASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, filled and switching
   PASS scan shift of build/layout/final.v
   PASS the cut chain 3 fails the scan shift, as expected
   PASS the gate result_chain.g_word[5].u_gate.gate with its test enable tied low fails the scan shift, as expected
   PASS clear
   make equiv-routed on build/layout/final.v: EQUIVALENT

Figures
-------

From the release run, against release 1.3's release run on ``b9de660``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS (sign-off)
     - +21.35 ps
     - +21.25 ps
   * - hold at FF (sign-off)
     - +11.05 ps
     - +11.0 ps
   * - east outputs' worst hold at SS and FF, promise of 15 ps
     - not timed at -15 ps
     - +87.0 ps and +36.9 ps (``res_out_data[0]``)
   * - pair's boundary hold at FF, copy B 15 ps late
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
   * - hold cells (counted from the DEF as in ``fold-l1.rst``)
     - 8,005
     - 6,899

CI alone
--------

``.ci/run`` on a clean clone of ``2e33832``, whose design, flow, tests and
views are those of ``0220d17``, with an empty ``HOME`` and alone on the
machine, exited 0 after 1,101 s with 38 steps passed.
