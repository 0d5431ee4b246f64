Release 1.2
===========

Release 1.2 is commit ``0031715``. It holds the RTL, the constraints and the
bench of release 1.1, the flow that fixes every bus port register within
10 um of its pin and drives every bus output with a ``BUFx4_ASAP7_75t_L``,
the repair stage on the routed layout, the new rules of the floorplan and
Liberty checks, CI in lanes, and the documents and views of run
``strip-l2``. The commits after it add this record, the scan shift's two bad
inputs on the release netlist in the integration notes, and the README's
account of them, and leave the RTL, the flow and the checks as they were.

The release run took a fresh clone of ``0031715`` with an empty build folder
and a copy of the specification's locked files beside it. It ran
``make signoff`` (synthesis, the layout to GDS, the hand-off views, the whole
sign-off run, then the project's checks with the scan shift on its two bad
inputs), and then
``signoff run signoff/kivu_doa.toml --release --out build/signoff_release``.
Nothing else ran on the machine. The routed DEF came out byte for byte equal
to the one of ``strip-l2`` and of the CI run below (SHA-256
``64e6b1dfd4f95063``).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - exit 0
     - 84 min 45 s
   * - sign-off inside it
     - SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna,
       levels, faults
     - 35 min 28 s (included)
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - 43 min 13 s

The verdict lines:

.. code-block:: text

   make signoff:           SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run --release:  SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, faults

The figures that the sign-off inside ``make signoff`` compared with
``runs/signoff.csv`` (``record``, 20 of 20 within their tolerance):

.. code-block:: text

   power_mw=60.34 setup_slack_ns=0.021261 hold_slack_ns=0.011047 synth_cells=1.0247e+05
   cell_area_um2=16394 bench_detection_cycles=10074 bench_newton_cycles=86 bench_feedthrough_cycles=2

Project checks of ``make signoff``
----------------------------------

.. code-block:: text

   PASS the gate result_chain.g_word[5].u_gate.gate with its test enable tied low fails the scan shift, as expected
   PASS the cut chain 3 fails the scan shift, as expected
   PASS scan shift of build/layout/final.v
   route check: setup 20.91 ps, hold 11.2 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   PASS port_registers: 402 bus bits, 0 over 10 um from pin centre to register origin; ... max 7.1 um
   PASS port_buffers: 201 bus outputs by driving cell: BUFx4_ASAP7_75t_L 201
   check_floorplan: 12 passed, 0 failed
   PASS clock check at SS, FF (insertion <= 380 ps, skew <= 60 ps)
   PASS gate check at SS (58 gates, worst enable slack 50.0 ps, 14666 flops behind gates)
   PASS liberty check SS: 4160 arcs within 10 ps
   PASS liberty check TT: 4160 arcs within 10 ps
   PASS liberty check FF: 4160 arcs within 10 ps
   PASS bus capacitance: 603 bus input pins at SS, TT and FF at most 4 fF
   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   PASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, filled and switching

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``134dd02``)
     - release 1.2 (``0031715``)
   * - bus pin to register, largest (det_in, res_in, det_out, res_out)
     - 30.9, 115.9, 119.1, 58.8 um
     - 7.1, 7.1, 7.0, 7.0 um
   * - bus output drivers
     - 144 ``BUFx2``, 57 ``HB1xp67``
     - 201 ``BUFx4_ASAP7_75t_L``
   * - bus input pin capacitance, SS, TT and FF
     - 0.48 to 22.14 fF (207 of 603 over 4 fF)
     - 0.47 to 1.16 fF
   * - pair boundary setup at SS, skew -15 ps
     - 3.69 ps
     - 218.44 ps
   * - pair boundary hold at FF, worst skew
     - 99.07 ps
     - 83.02 ps
   * - setup slack, func, SS
     - +17.5 ps
     - +21.3 ps
   * - hold slack, func, FF
     - +5.7 ps
     - +11.0 ps
   * - power, workload at TT
     - 59.53 mW
     - 60.34 mW (goal 68)
   * - clock insertion at SS, skew
     - 306 to 329 ps, 22.5 ps
     - 304 to 339 ps, 34.2 ps
   * - static drop, VDD and VSS
     - 0.40%, 0.52%
     - 0.46%, 0.35%
   * - placed cells, utilisation, SLVT
     - 116,578, 62.8%, 14.8%
     - 117,244, 62.9%, 15.6%
   * - abstract (LEF)
     - release 1.0's
     - the same, byte for byte
   * - four-target detection, Newton update, feed-through
     - 10,074, 86, 2 cycles
     - 10,074, 86, 2 cycles
   * - release run
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed

CI
--

``.ci/run`` on a clean clone of ``8347777`` (the flow, checks and lanes of
this release, before the last document commits and the parallel scan runs
of ``make signoff``) with an empty ``HOME``, alone on the machine, exited 0
after 39 min 55 s with 37 steps passed, against 47 minutes for release 1.0's
serial run alone. The longest lane was the bench (22.6 min) and then the
early sign-off run (13.1 min). That is still above the 30 minutes aimed at.

What stays open
---------------

Nothing in the sign-off is open. These weaknesses are listed in the README:
the 24 two-target points that the model misses, the mutant survivors 31 and
100 (killed only from a start of zeros) and 32 (proved harmless from reset
but for a pass started in a reset cycle), SRAM timing and power from typical
views only, scan simulation of shifting only with one gate's lost test enable
simulated, the SLVT cells that the repair stage may use, the ``scan_en``
pin's higher load, CI above its 30-minute aim, and the SoC-level items that
``doc/integration.rst`` lists as not checked (four copies, orientations other
than R0).
