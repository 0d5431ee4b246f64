Clock gating by register group
==============================

Release 1.1 gates the clock of the register groups that hold their value for
most of a detection, at the frozen outline of release 1.0 and with its flow
and constraints unchanged. The gates were chosen from the power record of
release 1.0 (``runs/power-1.0.rst``) and are listed, with their enables and
windows, under Clock gates in ``doc/specification.rst``. This record is the
layout of that RTL and its sign-off.

RTL at commit ``005dddd``; the flow, the floorplan and the constraints are
those of release 1.0 (``class-l2``), unchanged. ``make final`` with eight
threads ran the layout to GDS in 6 min 0 s from an empty build folder. The
whole sign-off with ``--record`` ran at commit ``da4348b`` on that layout
(19 min 26 s), and the project's checks on the same layout. An earlier
session had laid out the same RTL with the same result (the same route check
figures, and views equal byte for byte to the committed ones).

Cause and fix
-------------

Release 1.0 drew 76.62 mW on the workload. Its flops took 30.54 mW and its
clock tree 10.67 mW, and only five gates carried flops: the two lanes, the
Newton unit with the peak selector, the detection buffer and the bridge. The
lane and Newton unit gates are open while the engine is busy, about 90% of
the workload, so only the 446 flops of the detection buffer and the bridge
sat behind a gate that was open less than a tenth of the time. A flop that
sees the clock draws about 1.5 to 1.7 uW on the clock alone.

Release 1.1 adds 43 gates inside the units, each a ``kivu_clock_gate``
instance in the RTL with ``scan_en`` on its test enable and the synchronised
reset ORed into its enable. The Newton unit's own gate keeps its released
enable (busy or reset), and the new gates sit behind it: the hop transport,
adder tree and totals stages (loaded from a registered load chain), the
Newton step, the insert hold, the Gram solver and each of the four component
entries. The peak selector gets a gate on its class hold and one on each
power stage, the result queue one on each of its 16 words, each lane one on
its position table, and the residual store one on each bank's write data.
Groups whose enable is too deep for a gate's setup (the sequencer's
start-loaded registers, the peak selector's best atom) keep their load
multiplexer and get no gate.

Synthesis gave 102,474 cells, 2,386 fewer than release 1.0 (104,860), since
the gated groups lose their feedback multiplexers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``class-l2``)
     - this run
   * - power, workload at TT (sign-off)
     - 76.62 mW
     - 59.53 mW
   * - of which flops
     - 30.54 mW
     - 18.02 mW
   * - of which clock tree and gates
     - 10.67 mW
     - 6.18 mW
   * - combinational, SRAMs, leakage
     - 18.69, 16.71, 1.50 mW
     - 18.62, 16.72, 1.51 mW
   * - flops behind a gate open under 10% of the workload
     - 446 of 16,003 (2.8%)
     - 8,680 of 16,010 (54.2%)
   * - flops behind any gate (``make check-gates``)
     - not counted
     - 14,666 of 16,010, behind 58 gates
   * - synthesized cells
     - 104,860
     - 102,474
   * - placed standard cells
     - 116,468
     - 116,578
   * - utilisation (limit 63%)
     - 62.9%
     - 62.8%
   * - setup slack, func, SS (sign-off)
     - +20.0 ps
     - +17.5 ps
   * - hold slack, func, SS and FF (sign-off)
     - +24.2 ps, +10.5 ps
     - +17.7 ps, +5.7 ps
   * - clock insertion at SS, skew at SS and FF
     - 270 to 284 ps, 14.7 ps, 17.2 ps
     - 306 to 329 ps, 22.5 ps, 19.1 ps
   * - static drop, VDD and VSS
     - 0.40%, 0.43%
     - 0.40%, 0.52%
   * - DRC markers judged
     - 0
     - 0

The gated share counts, from ``make check-gates``, the flops whose nearest
gate passed under a tenth of ``core_clk``'s edges in sign-off's power run
(``GCLK`` toggles of each gate from its activity, against 2,881.8 M
toggles/s at the root); the release 1.0 figure is the detection buffer's
286 and the bridge's 160 flops. The split of the power comes from
``python3 scripts/power_groups.py build/signoff/kivu_doa/power --activity
build/signoff/kivu_doa/activity/activity.tcl`` on this run: the Newton unit,
with its solver, reciprocal and divider, now draws 0.60 mW (8.3 mW of its
flops at the clock-only rate in release 1.0), the lanes 27.7 mW, the clock
tree 6.14 mW and the clock gates 0.05 mW.

Setup is 2.5 ps and hold at FF 4.8 ps below release 1.0. The worst setup path
is now in the peak selector (``rounded[0][2]`` to ``square_cross[0][24]``),
and the worst hold path at FF is a scan input in the solver
(``operand_b[19]`` to ``product[49]/SI``), as the route check of the flow
also reads it (+5.79 ps). Both stay above zero with the flow's margins as
released, so nothing was repaired by hand.

Insertion rose by about 35 ps because the flops behind an inner gate see two
gates in series, the unit's and their own. The tree builder balanced gated
and free branches to 22.5 ps of skew at SS, inside the 60 ps limit.

Clock gates
-----------

``make check-gates`` times the enable of every gate at SS on the routed
layout and counts the flops behind it. All 58 gates pass; the worst enable
slack is 59.9 ps, at ``engine.u_store.g_wdata[3].u_gate.gate``, and the
bank write data gates are the tightest kind (60 to 90 ps), because a load
beat opens them from the detection bus in the same cycle. The full table,
with each gate's clock arrival, its flops' arrivals and their distance from
it, is ``gate-l2-gates.rst``, generated by ``scripts/gate_check.py``
(``make check-gates``) and committed as written.

.. code-block:: text

   PASS gate check at SS (58 gates, worst enable slack 59.9 ps, 14666 flops behind gates)

Sign-off
--------

From the sign-off log (``build/signoff_record.log``):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        15 of 15 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 307 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  power        4 of 4 items passed, 923 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  rtl          7 of 7 items passed, 1104 s
   PASS  clocks       16 of 16 items passed, 1148 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kivu_doa: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items from its ``report.json``:

.. code-block:: text

   power/total            59.53 mW on the run test=workload, mode func, corner TT
   goals/power_mw         59.534 (at most 68)
   goals/bench_detection_cycles  10074 (at most 12000)
   ir/drop/VDD            0.40214 % (at most 1), 2.81 mV at clkbuf_leaf_15_engine__1613_ (38.448, 147.15)
   ir/drop/VSS            0.52271 % (at most 1), 3.66 mV at clkbuf_leaf_15_engine__1613_ (38.448, 147.42)
   slack/setup/func/SS    0.017451 ns (at least 0), engine.u_peak.rounded[0][2]$_DFF_P_/QN to engine.u_peak.square_cross[0][24]$_DFF_P_/D
   slack/hold/func/SS     0.017684 ns (at least 0), engine.u_sequencer.peak_thresh[0]$_SDFFE_PP0P_/QN to engine.u_peak.class0[1][14]$_DFF_P_/SI
   slack/hold/func/FF     0.005712 ns (at least 0), engine.u_newton.solver.operand_b[19]$_DFF_P_/QN to engine.u_newton.solver.product[49]$_DFF_P_/SI
   clocks/slew/func/TT    35.284 ps (at most 60), engine.g_lane[0].u_lane.m1_s13[0][14]$_DFF_P_/CLK; 0 of 16010 pins over
   clocks/port_skew/func/SS/core_clk  0.010639 ns (at most 0.034722); 0 of 433 port registers over

``record`` was not applicable because this run wrote ``runs/signoff.csv``
(18 figures). Sign-off's ``rtl`` check notes that 2,388 of its 49,173
compare points (the bridge's read data) rest on 20,000 random cycles and
are not proved. The project's own equivalence run (``make equiv``,
``equiv-placed``, ``equiv-routed``) proves the synthesized, placed and routed
netlists equal to the RTL in full, with ``scan_en`` at 0. Sign-off's mutant
check passes with four survivors noted: 31, 92 and 100 as in release 1.0,
and 32, new, a constant bit of the sequencer's ``rebuild_second`` slot
arithmetic. Mutant 90 is no longer among them.

Two abutted copies
------------------

The first pair timing on this layout failed at FF: hold -6.78 ps on the
outer input ``a_res_in_data[59]`` of copy A. Two things in the pair check
were wrong, not the block. Its port budgets took the reference register that
the flow's multi-corner session had chosen, where the block's constraints
count from the mean clock arrival of the corner being timed; and it read each
copy's extraction with ``read_spef -path``, which leaves the loads of a net
that crosses a copy's edge off the driver's network. The outer input then
lost its 21 fF, 46 ps input wire (-8.26 ps in the pair against +9.18 ps on
the block alone with the same extraction), and every boundary net lost copy
B's input wire. ``scripts/make_pair.py`` now writes the block's extraction
without its port nets for each copy and a top SPEF that joins each copy's
port-net network at the top port or at the abutted pin, and the pair SDC
finds the mean arrival again in each corner's session. The check fails
where a crossing net is not read whole; that was seen on a pair whose top
SPEF held one net.

.. code-block:: text

   PASS pair timing SS: no negative setup hold slack at skews 0 15 -15
   PASS pair timing FF: no negative hold slack at skews 0 15 -15
   boundary setup at SS, B's clock 15 ps early: 3.69 ps (21.19 ps without the joined wires)
   hold at FF, all paths: 5.79 ps (operand_b[19] to product[49]/SI in copy A)

With the wires joined the boundary keeps 3.69 ps of setup at the 15 ps skew
limit, and its launching output buffer (``HB1xp67``) drives copy B's input
wire in 256 ps at SS. The block's constraints load each bus output with
4 fF, below that wire, so the block's own sign-off reads those outputs
faster than the pair does; the pair check is the one that sees the real
load. This is listed as open in the README.

Checks of the project on this layout
------------------------------------

.. code-block:: text

   route check: setup 12.63 ps, hold 5.79 ps, 0 unrouted nets, 0 router markers, 10 macros, 0 loose supply pins
   check_floorplan: 10 passed, 0 failed   (utilisation 62.8%, SLVT 14.8%)
   core_clk  15854 pins  insertion min 306.0 max 328.6 mean 315.5 ps, skew 22.5 ps (SS)
   core_clk  15854 pins  insertion min 179.9 max 198.9 mean 189.2 ps, skew 19.1 ps (FF)
   PASS scan_enable: 16068 SE pins (16010 scan flops, 58 clock gates), tree of 756 nets, widest 63 loads
   PASS liberty check SS, TT, FF: 4160 arcs within 10 ps  (worst -6.87 ps, res_in_data[60] setup)
   switching  SS  setup  6.24   hold 18.01
   switching  FF  setup 174.63  hold  5.14
   PASS scan shift of build/layout/final.v (16 chains)
   PASS the gate result_chain.g_word[5].u_gate.gate with its test enable tied low fails the scan shift, as expected

Global routing ended with 2 gcell edges 2 tracks over the adjusted capacity,
each with free tracks, and detailed routing with 0 markers. The hand-off
views rebuilt from this layout are committed under ``views/``; the LEF
abstract is byte for byte the one of release 1.0.

The picture is ``gate-l2.png`` and the congestion map
``gate-l2-congestion.png``.
