Release 1.0
===========

Release 1.0 is commit ``fbb83df``. Its figures come from run ``class-l2``
(RTL, flow and sign-off at commit ``d2ea044``); the commits between the two
add documents, the committed views, the pin table and the CI target for the
mutant proofs, and leave the RTL and the flow as they were.

The release run took a fresh clone of ``fbb83df`` with an empty build folder,
ran ``make signoff`` (synthesis, the layout to GDS, the hand-off views, the
whole sign-off run and the project's checks), and then
``signoff run signoff/kivu_doa.toml --release --out build/signoff_release``
with four threads. The routed DEF came out byte for byte equal to the one of
``class-l2``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - exit 0
     - 40 min 51 s
   * - sign-off inside it
     - SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna,
       levels, faults
     - (included)
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - 40 min 17 s

The release run's verdict line:

.. code-block:: text

   SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks
--------------

Every project check that ``make signoff`` runs after the sign-off command
passed:

.. code-block:: text

   route check: setup 13.25 ps, hold 8.43 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   check_floorplan: 10 passed, 0 failed   (utilisation 62.9%, SLVT 14.7%)
   PASS clock check at SS, FF (insertion <= 380 ps, skew <= 60 ps)
   PASS scan shift of build/layout/final.v   (16 chains, 3200 bits each)
   PASS liberty check SS, TT, FF: 4160 arcs within 10 ps
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   PASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, filled and switching

The sign-off inside ``make signoff`` also passed ``rebuilt`` (the four
committed views equal the ones just built) and ``record`` (20 figures within
2% of ``runs/signoff.csv``), which the ``class-l2`` run could not judge.

CI
--

``.ci/run`` on a separate clean clone of ``fbb83df`` with an empty ``HOME``
exited 0 after 46 min 51 s, with the same routed DEF.

What stays open
---------------

Nothing in the sign-off is open. These weaknesses are listed in the README:
the 24 two-target points that the model misses (strict expected failures),
the mutant survivors 31 and 100 (killed only from a start of zeros) and 90
(argued, not proved), SRAM timing and power from typical views only (so the
paths through the SRAMs, the power and the drop are estimates), scan
simulation of shifting only, and the SoC-level items that
``doc/integration.rst`` lists as not checked.
