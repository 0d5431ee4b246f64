Kivu-DOA design review
======================

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it. Each finding below has its failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - core reset asserted mid-pass for 40 cycles; a lane's clock gate closes
       as the pass flag resets, so the lane's write-back valid never sees a
       reset edge and writes a stale word into the next detection
     - high
     - every gate enable is ORed with its domain's synchronised reset; the
       minimum reset length counts the synchroniser, the gate and the flops
     - bench ``core_reset`` (reset mid-pass, then a detection checked
       against the model); the four-state reset simulation
       (``tests/fourstate``, ``make test-fourstate``), from an unknown start
       at the minimum reset lengths
   * - R2
     - toggle handshake idle at 1/1 after an odd number of accesses; a core
       reset alone clears the core half, which replays the last write
     - high
     - four-phase level handshake idle at 0/0; each reset synchronised into
       the other domain; either reset returns both halves to idle; the core
       accepts a request only after seeing it low; ``cfg_err`` while the core
       is in reset or not ready, and for an access in flight
     - bench ``bridge_reset`` (each reset in every cycle of a transfer, after
       odd and even access counts), ``first_access`` (an access in the first
       cycle after each reset)
   * - R3
     - copy 1 of four reset for 100 cycles mid-traffic; words in flight are
       dropped and copy 1 leaves reset with copy 0's number
     - high
     - copy number resets to none; capture waits for a ``det_in_first`` with
       the copy's own number; east outputs are invalid in reset; quiet buses
       around a reset of one copy in the integration notes
     - bench ``core_reset`` (no capture before the number is written); the
       two-copy simulation (``tests/pair``, ``make test-pair``): own
       detections, free slots only, one copy reset alone
   * - R4
     - filled array, one target at ``w = 512``, midway between coarse atoms
       0 and 1; every coarse correlation is zero and no target is found
     - high
     - coarse passes use elements 0 to 63, whose positions span at most 64
       half wavelengths; positions are 8 bits
     - model tests ``test_midway``, ``test_wrap``, ``test_close_pair``; bench
       ``detect``
   * - R5
     - five lanes: every lane touches all eight banks, and odd read-to-write
       latency no longer avoids conflicts
     - medium
     - ``LANES`` set from the placed cell count; latency 7 at two to four
       lanes; five and six lanes get an eight-entry write queue for each
       bank, draining while the bank is not read
     - the residual store's one-access assertion in every bench run; bench
       ``workload`` figure ``newton_cycles``
   * - R6
     - targets A and B, B 10 dB weaker; after the Newton updates of A the
       stored residual has A added back, and the second search finds A again
     - high
     - every pass has in and out atoms; coarse, zoom and correlate passes
       subtract the pending atom; each Newton set starts with the pending
       component, then the new one; the pass table is in the specification
     - model test ``test_weaker_target``; bench ``detect``
   * - R7
     - in-stream add-back and a constant correction both built; ``c`` is
       about twice :math:`128 x`
     - medium
     - the constant rule is dropped; a Newton pass stores ``u`` with its own
       component added back; the Gram diagonal is computed
     - bit-exact comparison with the model in bench ``detect`` and
       ``workload``
   * - R8
     - early residual read and a load merged into the first coarse pass save
       no cycle; with the catch-up passes the old schedule took 12,005 cycles
     - medium
     - both dropped; with the coarse sub-array the schedule is about 8,970
       cycles at four lanes with a refit after every component
     - model test ``test_four_target_cycles``; bench ``workload`` figure
       ``detection_cycles``
   * - R9
     - a 16 x 24-bit complex multiply in two cycles at 694 ps needs over the
       SLVT cap
     - medium
     - complex multiply in three cycles, accumulators resolved before
       transport, the Newton division clamped to eight steps over four
       cycles
     - placed timing at SS and the SLVT share in the synthesis record
       (``runs/``)
   * - R10
     - copy A's east port flop drives copy B's west port flop; at FF with 5%
       OCV on about 210 ps of insertion, hold misses by 2 to 60 ps
     - high
     - minimum input and output delays of 0 ps against the mean arrival, hold
       buffers on the west inputs, port registers near the mean arrival
     - the pair's flat timing at SS and FF (``make pair-timing``): no
       negative slack, boundary hold +86 ps at FF at worst
   * - R11
     - the typical SRAM Liberty gives about 4 mW per macro clocked every
       cycle, against the 0.5 mW estimate
     - medium
     - each SRAM's clock gated by its chip enable in its wrapper; the grid
       sized for the Liberty power plus the estimate; 1% of the drop for the
       macro
     - sign-off's ``ir`` check: 1.8% on the first routed layouts, 0.47% once
       every M7 track that the block owns carries a supply strap and M5 and
       M6 straps are 2.7 um apart

The review also corrected the width unit: 1.728 um is 27 M7 pitches (nine
groups of three), and only a minimum-width M7 strap fits between two reserved
tracks.

Second review
-------------

A second reading of the plan and the statement of work gave six more cases,
worked through the design as it then stood. Each was checked by a directed
test, a sweep or a timing run before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a target far enough from its zoom point that :math:`S''` is positive
       there; the step is zero in every Newton round, the angle stays wrong
       and a false second target follows
     - high
     - with no maximum the step is the clamp (64) in the sign of
       :math:`S'`, zero only when :math:`S'` is zero; model, RTL and
       specification changed together. A lone target never starts that far
       out with our symmetric zoom grid, but 12 of 352 two-target points did
     - model sweeps (one target across a coarse cell, 37 points within 2
       units; strong and weaker targets 400 to 880 units apart, 352 points);
       Newton unit vectors with no maximum. 24 two-target points still miss
       for other causes and stay as listed expected failures (below)
   * - S2
     - nine detections to one copy back to back; the ninth finds all eight
       slots full with no ready signal on the bus
     - high
     - already specified: the ninth is dropped whole, ``DROP_COUNT`` counts
       it, and every solved detection gives exactly one header
     - bench ``overflow`` (nine detections with no idle cycle, two with no
       target; exactly one dropped, eight results in order, the next one
       taken once a slot frees)
   * - S3
     - core reset between the core's acknowledge and the cfg side's capture;
       cleared read data returned without ``cfg_err``
     - high
     - already built: the core side's answer registers are outside the reset
       and change only when a new access is taken; the interface now states
       the two allowed outcomes
     - bench ``bridge_reset`` (``core_rst_n`` swept in 125 ps steps across a
       read, 241 offsets, correct data or ``cfg_err`` with zero at every one)
   * - S4
     - hold margin at the abutted boundary is only 8 ps of skew between the
       copies' ``core_clk`` pins
     - high
     - 15 ps skew limit between neighbouring copies in the integration
       notes; every west input held 15 ps for hold; setup has one spare
       uncertainty on the joined path
     - flat timing of two abutted copies at SS and FF with the skew at 0 and
       plus and minus 15 ps (``make pair-timing``)
   * - S5
     - the SoC's switching wires on the reserved M7 tracks couple into the
       block's M7 signals beside them, which were timed with the tracks empty
     - high
     - signals routed on M2 to M6 only, and every M7 track that the block
       owns carries a supply strap, so each reserved track runs between two
       supply straps; filled tracks timed with the couplings doubled for
       setup and removed for hold (the miss fell from 60 ps to none)
     - ``make m7-fill-timing`` (tracks empty, filled and switching)
   * - S6
     - the size rule picks two lanes, which cannot meet 12,000 cycles
     - high
     - three lanes synthesize to about 128,000 cells, beyond the about
       110,000 that sign-off runs on one level of this machine, so two lanes
       stay. The coarse search by position class (below) then takes a
       four-target detection from 16,135 to 10,074 cycles at two lanes
     - bench ``workload``; engine test (``tests/engine``) at 2 to 6 lanes

Coarse search by position class
-------------------------------

The change that takes a coarse pass's four class sums to four atoms (see the
specification) was reviewed from the changed specification, the model and
the RTL diff, by working cases through them and by synthesis of the changed
units. The arithmetic held: the quarter-turn identity of the steering values
for all 65,536 phases, the combine against 64 direct passes on 300 random
position tables and rail residuals, the widths (largest product part
5,931,776, so every 64-term sum stays under :math:`2^{28.5}`), and the tie
rule against a strict scan of atoms 0 to 63. The cases below are the faults
that were found, with three that a reading of the plan had raised before.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - a real-valued detection on positions 0 to 63 (I = round(8000 cos(pi
       12288 p / 32768)), Q = 0); :math:`c(-w)` is the conjugate of
       :math:`c(w)`, so atoms 12 and 52 tie at the maximum. Atom 52 arrives
       first in the new order, and a rule that replaces only on a greater
       power keeps it, so all four target words differ from the model's
     - high
     - the peak selector keeps a greater power, or an equal one at a lower
       atom index; the model's rule is the same and equals a strict scan of
       0 to 63
     - bench ``detect`` (real-valued case); Newton unit vectors with 52
       before 12 and 48 before 1 at equal power; model test
       ``test_peak_rule_ties``
   * - C2
     - area: the frozen layout fills 62.35% of its core and the project's
       floorplan check stops at 63%, about 190 um2 of room. The first cut of
       the change synthesized 528 um2 larger and routed at 63.8%
     - high
     - the zoom c is taken from the held total instead of three stage
       registers (192 flops), the class masks ride on the moment weights and
       the term registers, the combine runs on 30 bits and the S3 accumulator
       on 29; hold is repaired 12 ps past zero instead of 15, which cut about
       750 hold buffers, mostly on scan inputs. Routed at 62.9% (18,471 um2)
     - ``make check-layout`` on run ``class-l2`` (utilisation against the
       63% limit); trials in ``runs/class-l2.rst``
   * - C3
     - DET_CYCLES must equal the model's count, and the model's schedule,
       the cases' cycle counts and the specification's tables could drift
       apart
     - medium
     - changed together; the committed cases and the strict expected failure
       at two lanes were brought up to date with the model
     - engine test at 2 to 6 lanes (exact DET_CYCLES); ``make test-model``
       (``test_cycle_table``, ``test_cases_current``)
   * - C4
     - the class decode and select in front of the S14 accumulators, and a
       third input on the c accumulator, lengthen a stage inside the Newton
       loop (24 ps lost at the accumulators in a synthesis of the lane alone)
     - medium
     - the class masks go into the term registers at S13, the moment
       multiplies take registered weights (1 and 0 in a coarse pass), and the
       S3 copy enters the c accumulator as its addend; no stage is added and
       the update stays at 86 cycles
     - sign-off ``slack``; bench ``workload`` (NEWTON_MAX 86)
   * - C5
     - the coarse search's 28 cycles after the last group were stated as
       ending at the decision on atom 63, which comes a cycle earlier
     - low
     - the specification counts to the first zoom group
     - engine test
   * - C6
     - the model reused the target loop's index for the class loop
     - low
     - renamed; no result changed
     - ``make test-model``
   * - C7
     - the update limit column gave 67, 50 and 46 cycles at three, five and
       six lanes, where the limit in whole cycles is 66, 49 and 45
     - low
     - table corrected; the measured updates (65, 48, 44) stay inside
     - engine test

Clock gating for power
----------------------

The clock gates of release 1.1 (see Clock gates in the specification) were
reviewed from the power record of release 1.0 (``runs/power-1.0.rst``) and the
plan of the gates, before the RTL was written. Each case is a way the gates
could have broken the function, the timing or the power target.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - one target; the last correlate pass issues its last group at cycle t.
       A Newton unit gate that opens only while a lane pass is in flight
       closes after the drain, about t + 32, while the solve starts at about
       t + 21 and runs some 30 cycles, so ``solve_done`` never rises and the
       sequencer waits for ever
     - high
     - the unit gate keeps its released enable (busy or reset), and the new
       gates sit inside it
     - locked bench (detect, workload) on the RTL and in sign-off's bench
       and gate-level runs; Newton unit test (17 gates watched)
   * - P2
     - the correlate passes load the solver's right-hand side and the last
       Gram total arrives 19 cycles after its pass, both outside a window of
       Gram passes and solve. The vector has no reset, so the solve uses the
       previous detection's and the amplitude word differs. The solve's apply
       and the table clear write every component at once
     - high
     - the solver's gate opens on every Gram and correlate total, on the
       solve start and while the solver is not idle; every component gate
       also opens on the solver's result, the apply and the table clear
     - locked bench; Newton unit test (replayed detections with idle gaps
       inside a refit, resets inside each window, window checks per gate)
   * - P3
     - a gate is clocked about 200 ps ahead of its flops at SS; the
       sequencer's start-loaded registers and the peak selector's best atom
       reach their D pins with about 100 ps to spare and would miss the
       gate's setup by 80 to 110 ps
     - medium
     - those groups keep their multiplexer; every enable is a register or a
       few gates behind one, and a gate stays only after its enable slack at
       SS is read
     - ``make check-gates`` (every gate's enable slack at SS, worst 59.9 ps
       in run gate-l2); sign-off ``slack``
   * - P4
     - the first list of gates saves about 7.9 mW at the released clock-only
       rate, which leaves about 68.7 mW against 68
     - medium
     - one gate for each position table, opened by a position write or reset,
       and gates on the Newton unit's transport, adder tree, totals and step
       path, which load only after a pass
     - sign-off ``power`` with the goal ``power_mw`` at most 68 in
       ``signoff/kivu_doa.toml``: 59.5 mW in run gate-l2
   * - P5
     - the synthesis script bars the gate cells and keeps only instantiated
       gates, so a group left to synthesis gets none; with the bar lifted, an
       inserted gate's test enable is not on ``scan_en`` and the scan swap
       step stops
     - medium
     - every gate is a ``kivu_clock_gate`` instance in the RTL with
       ``scan_en`` on its test enable
     - ``make check-layout`` (58 gates with their SE pins on the scan enable
       tree); ``make test-scan`` through all 16 chains and
       ``make test-scan-gate-bad`` with a queue word gate's test enable tied
       low

Port registers at their pins
----------------------------

The strips of release 1.2 (see Floorplan in the specification) were reviewed
from the routed layout of release 1.1, its flow, constraints and views, before
the flow was changed. No timing or layout run was made for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - with every port register within 10 um of its pin, port buffering
       keeps HB1xp67 on all 201 bus outputs (it upsizes only on long pin
       nets). That cell drives the neighbour's 4 fF and its own pin net in
       about 77 ps with a 127 ps transition at SS, while the neighbour's
       constraints assume a ``BUFx4_ASAP7_75t_L`` driver (about 25 ps)
     - medium
     - every bus output's port buffer becomes a ``BUFx4_ASAP7_75t_L``,
       kept from repair (``flow/port_buffers.tcl``)
     - ``make check-floorplan`` and ``make check-layout``
       (``port_buffers``, seen failing on release 1.1 and on its mutants);
       ``make pair-timing``
   * - B2
     - every ASAP7 flop drives only QN, and all 201 bus outputs sit behind
       an inverter in the synthesized netlist, so a walk from the port that
       passes only buffers finds none of the east registers and the east
       strip stays empty
     - medium
     - the walk passes single-input buffers and inverters and stops with an
       error where a bit finds no register or more than one
       (``flow/port_strips.tcl``)
     - the flow's error (FLW 952); ``make check-floorplan`` and
       ``make check-layout`` (``port_registers`` on all 402 bits, seen
       failing on release 1.1 and on its mutants)

No failing case was found in the crossings that the strips lengthen (about
250 to 400 ps at SS against about 620 ps), in the routing over the detection
buffer (about 267 nets on M6 against about 990 free tracks), in utilisation or
in the boundary hold of two abutted copies.

Release 1.3: statistics cleared by their read
---------------------------------------------

The change was first planned as a clearing write. The plan's last section,
the released register port, bridge and sequencer, the interface, the flow
and its repair stage, the release 1.2 run records and the sign-off command's
notes on ``[frozen]``, equivalence and ECOs were read against the request.
No flow, synthesis or simulation was run for this reading. Case E1 turned the
change into a clear on read. The targets named under "covered by" are those of
commit ``b9de660``. With the change in ``rtl/`` (release 1.4), ``make
test-clear-units`` and sign-off's ``faults`` check in
``signoff/kivu_doa.toml`` (``tests/faults/clear_wins.patch``) cover E1 and
E4, and E2, E3 and E5 concern the ECO, which runs only at that commit.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - firmware reads ``DROP_COUNT`` and then writes it to clear it. The
       write's ``EXECUTE`` comes about 10 ``cfg_clk`` cycles (58 ``core_clk``
       cycles) after the read's, and a drop can come every 32 cycles and a
       Newton update end every 86, so an event can fall in neither frame's
       figure
     - high
     - the read itself clears the register in the cycle that samples its
       answer; writes stay refused, so the cfg half's decode is unchanged
     - ``make test-eco-units`` (a drop in the sampling cycle and the cycles
       either side); the patched bench's ``clear_read`` run (mid-traffic
       reads whose sum equals the drops caused)
   * - E2
     - gate and net names differ between the released and a resynthesised
       netlist, so copying the changed registers' fan-in cones brings the
       32-bit incrementer, the compare and select, and the answer select:
       about 280 cells added and as many removed
     - high
     - the layout patch is the difference on the released nets, found from
       register names (``eco/patch.tcl``), and equivalence proves it; the
       ``[frozen]`` bounds come from the patch's counted cells
     - ``make eco-equiv`` (the patched layout's netlist against the patched
       RTL, in CI) and ``make eco-equiv-bad`` (release 1.2's netlist must
       fail; in ``make signoff``, since it can end with no answer on a busy
       machine);
       sign-off's ``equiv`` and ``frozen`` in ``signoff/kivu_doa_eco.toml``
   * - E3
     - the released repair of the routed layout works on the whole design;
       release 1.2 ends at 11.0 ps of hold against a 12 ps margin, and the
       repair moved about 1,200 cells on its first use, so running it after
       the patch breaks the placement keep and mixes other changes into the
       ECO's figures
     - high
     - the released repair is not run; repair, where needed, may change
       only the patch's own cells and nets, and hold is mended with inserted
       buffers; slacks are judged against release 1.2's
     - sign-off's ``frozen`` (placement, clock tree) and ``slack`` on the
       patched layout
   * - E4
     - the bridge takes about six ``cfg_clk`` cycles across asynchronous
       clocks, so a port-level sweep of a drop against the clearing read
       shows the same result whether the drop or the clear wins; mutants
       drawn over the whole design seldom land on the new lines
     - medium
     - cycle-exact cases in the bridge's and the sequencer's unit tests, and
       a planted fault that lets the clear win
     - ``make test-eco-units``; sign-off's ``faults`` check in
       ``signoff/kivu_doa_eco.toml`` (``tests/faults/eco_clear_wins.patch``)
   * - E5
     - sign-off takes DEF, and OpenROAD cannot read the place and route
       tool's database, so a ``[frozen]`` start named as the database
       cannot be read; the flow's lowest routing layer is M2, so rerouting
       on M1 breaks the flow's own rule
     - medium
     - the start is the rebuilt release 1.2 DEF, whose SHA-256 must equal
       release 1.2's; the patch routes on M2 to M6
     - ``make eco-start`` (seen failing on a changed DEF by
       ``make eco-start-bad``); ``make eco-check-route`` and sign-off's
       ``routing`` and ``frozen`` (layers M7 to M9)
