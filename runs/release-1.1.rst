Release 1.1
===========

Release 1.1 is commit ``134dd02``. It holds the RTL with the clock gated by
register group (``005dddd``), the flow and constraints of release 1.0, the
pair timing with the wires of the nets across a copy's edge, and the
documents of run ``gate-l2``. The commits after it add the proof of mutant
32, this record and the README's account of them, and leave the RTL, the
flow and the checks of the layout as they were.

The release run took a fresh clone of ``134dd02`` with an empty build folder,
ran ``make signoff`` (synthesis, the layout to GDS, the hand-off views, the
whole sign-off run and the project's checks), and then
``signoff run signoff/kivu_doa.toml --release --out build/signoff_release``.
The routed DEF came out byte for byte equal to the one of ``gate-l2``
(SHA-256 ``ed62efc4b807ab2f``). A CI run on another clone shared the machine
for most of the time, so the times below are longer than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - exit 0
     - 50 min 1 s
   * - sign-off inside it
     - SIGNOFF PASS kivu_doa: 29 passed; not applicable: lock, frozen,
       antenna, levels, faults
     - (included)
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - 24 min 6 s

The sign-off inside ``make signoff`` could not judge ``lock``, because the
clone had no copy of the specification's locked files beside it; one was put
there before the release run, which judged it and passed it. Its verdict
line:

.. code-block:: text

   SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, faults

and the figures it compared with ``runs/signoff.csv`` (``record``, 20 of 20
within their tolerance):

.. code-block:: text

   power_mw=59.534 setup_slack_ns=0.017451 hold_slack_ns=0.005712 synth_cells=1.0247e+05
   cell_area_um2=16382 bench_detection_cycles=10074 bench_newton_cycles=86 bench_feedthrough_cycles=2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``fbb83df``)
     - release 1.1 (``134dd02``)
   * - power, workload at TT
     - 76.62 mW
     - 59.53 mW (goal 68)
   * - flops, clock tree and gates
     - 30.54 mW, 10.67 mW
     - 18.02 mW, 6.18 mW
   * - flops behind a gate open under 10% of the workload
     - 446 of 16,003
     - 8,680 of 16,010
   * - setup slack, func, SS
     - +20.0 ps
     - +17.5 ps
   * - hold slack, func, FF
     - +10.5 ps
     - +5.7 ps
   * - clock insertion at SS, skew
     - 270 to 284 ps, 14.7 ps
     - 306 to 329 ps, 22.5 ps
   * - static drop, VDD and VSS
     - 0.40%, 0.43%
     - 0.40%, 0.52%
   * - placed cells, utilisation
     - 116,468, 62.9%
     - 116,578, 62.8%
   * - four-target detection, Newton update, feed-through
     - 10,074, 86, 2 cycles
     - 10,074, 86, 2 cycles
   * - release run
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed

Project checks
--------------

Every project check that ``make signoff`` runs after the sign-off command
passed:

.. code-block:: text

   route check: setup 12.63 ps, hold 5.79 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   check_floorplan: 10 passed, 0 failed
   PASS clock check at SS, FF (insertion <= 380 ps, skew <= 60 ps)
   PASS gate check at SS (58 gates, worst enable slack 59.9 ps, 14666 flops behind gates)
   PASS scan shift of build/layout/final.v
   PASS liberty check SS: 4160 arcs within 10 ps
   PASS liberty check TT: 4160 arcs within 10 ps
   PASS liberty check FF: 4160 arcs within 10 ps
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   PASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, filled and switching

CI
--

``.ci/run`` on a separate clean clone of ``d50a530`` (the release commit with
the proof of mutant 32 and two document commits on top) with an empty
``HOME`` exited 0 after 66 min 18 s, beside the release run, and gave the
same routed DEF.

What stays open
---------------

Nothing in the sign-off is open. These weaknesses are listed in the README:
the 24 two-target points that the model misses (strict expected failures),
the mutant survivors 31 and 100 (killed only from a start of zeros) and 32
(proved harmless from reset but for a pass started in a reset cycle), SRAM
timing and power from typical views only (so the paths through the SRAMs,
the power and the drop are estimates), scan simulation of shifting only with
one gate's lost test enable simulated, the 4 fF output load of the bus ports
against the neighbour's input wire (the pair timing, which joins that wire,
passes with 3.7 ps), and the SoC-level items that ``doc/integration.rst``
lists as not checked.
