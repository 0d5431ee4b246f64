Kivu-DOA integration
====================

The SoC places four copies of the hard macro ``kivu_doa`` in one row, west to
east, edge to edge. Each copy is 148.608 x 208.051 um (86 width units of
1.728 um). The detection bus and the result chain enter every copy on its
west edge and leave on its east edge, so the east pins of one copy touch the
west pins of the next and the buses need no wire between copies. The SoC
drives the west pins of the westmost copy, takes the east pins of the
eastmost one, and wires every copy's north pins itself. It runs its own bus
over the row on one M7 track in three, which the macro leaves free.

Every figure here comes from the current layout, run ``class-l2``, and names
the check or report that gave it. These are the project checks on that
layout (``make check-layout``, ``check-clock``, ``views``, ``check-liberty``,
``pair-timing``, ``m7-fill-timing`` and ``test-scan``) and the whole
sign-off run of it. The ports, registers and bus formats are in
``interface.rst``.

Placing the copies
------------------

Abutment
~~~~~~~~

Each copy's west edge lies on the east edge of its western neighbour, at the
same y. The west and east pins use the same layer (M4), the same offsets and
the same order, so every ``det_out_*`` and ``res_out_*`` pin of one copy sits
on the ``det_in_*`` or ``res_in_*`` pin of the same bit in the next copy. The
SoC must not route anything between two copies, and there is no room for a
buffer there. Nothing is on the south edge, so the SoC needs no pin access
from the south.

Origin grid
~~~~~~~~~~~

The macro's M7 tracks are vertical, at x = 0.016 + 0.064 k um from its west
edge (``M7_TRACK_OFFSET`` and ``M7_TRACK_PITCH`` in ``flow/config.mk``). A
width unit of 1.728 um is 27 M7 pitches, so the 86-unit width is 2,322
pitches, a multiple of three. Track k of the next copy to the east therefore
falls where track k + 2,322 of the first copy would be, and both indices have
the same remainder modulo 3. The one-in-three pattern of reserved tracks runs
on across every seam of the row with no break, wherever the row starts.

The row's origin only has to put those tracks on the SoC's own M7 grid. With
the SoC's M7 tracks at the same offset of 0.016 um from its own origin, the
macro's x origin must be a multiple of 0.064 um. If it is a multiple of
0.192 um (three pitches), the reserved tracks are also the SoC's tracks of
index 2 modulo 3, so one rule describes the bus over the whole row. With any
other M7 offset ``o`` in the SoC, the x origin must be ``o - 0.016`` plus a
multiple of 0.192 um for the same result.

We recommend an x origin on the 1.728 um grid. That is 27 M7 pitches, 36 M5
pitches and 32 placement sites, so the north pins on M5 land on the SoC's M5
tracks as well when the SoC uses the macro's M5 offset of 0.012 um. For y, a
multiple of 0.048 um puts the M4 pins of the west and east edges on the SoC's
M4 tracks (offset 0.012 um), and a multiple of 2.16 um keeps the 0.27 um rows
in step too. For example, copy ``i`` (0 to 3, west to east) placed at
x = 17.28 + 148.608 i um and y = 21.6 um meets every one of these rules.

Orientation
~~~~~~~~~~~

All four copies must have the same orientation, because a mirrored copy next
to an unmirrored one puts outputs against outputs. The table works through
each orientation from the pins and tracks of the built abstract. Only R0 was
built, and every check in this document ran on R0.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - orientation
     - pins and tracks
     - use
   * - R0 (N)
     - as built, with the grid above
     - the one to use
   * - MY (FN)
     - the inputs move to the east edge, so the buses would run east to
       west. Pin offsets are unchanged, but the M7 tracks land half a pitch
       (0.032 um) off the grid unless the x origin is 0.032 um off it, and
       then the north M5 pins are 0.008 to 0.040 um off the M5 grid
     - not built and not checked
   * - MX (FS), R180 (S)
     - the north pins move to the south edge, which must stay empty, and
       the bus band moves to 208.051 - y, 0.043 um off the M4 grid
     - not allowed
   * - R90, R270 and their mirrors
     - the M7 tracks turn horizontal and no longer meet the SoC's bus
     - not allowed

Pins
----

The tables below are generated from the abstract of run ``class-l2``
(``build/views/kivu_doa.lef``) by ``scripts/pin_table.py`` with
``make pin-table``, which writes ``doc/pins.rst``. The script stops with an
error and writes no table if the LEF cannot be read, if a west pin and its
east twin differ in layer, offset or order, or if any pin is on the south
edge. ``make test-pins`` runs it on good and broken abstracts.

The two edges use the same band, 84.828 to 123.228 um from the south edge,
with one pin every four M4 tracks (0.192 um). For example, ``det_in_data[5]``
and ``det_out_data[5]`` are both at y = 84.828 + 5 x 0.192 = 85.788 um. The
north pins of chains 0 to 14 sit above the chain's own strip of the core, and
the register port, clocks, resets, scan enable and chain 15 form one group
near the middle.

.. include:: pins.rst

Reserved M7 tracks
------------------

The SoC owns every M7 track whose index is 2 modulo 3, counted from the
macro's west edge. These are at x = 0.144, 0.336, 0.528, 0.720 um and so on
in steps of 0.192 um, up to 148.560 um, which is 774 tracks per copy. Each
runs south to north over the full height of 0 to 208.051 um and is
0.032 um wide. The macro's own M7 tracks carry single-track supply straps,
VDD on index 0 modulo 3 and VSS on index 1, so each reserved track runs
between two supply straps that shield the block's wires below it.
``make views`` found all 774 reserved tracks free in the abstract, with the
nearest strap exactly at the spacing rule
(``build/views/reserved_tracks.rpt``).

Note that the straps only cover the core, from x = 2.304 to 146.400 um and
y = 2.529 to 205.701 um. The macro's own tracks in the 2.16 um margin along
each edge carry no metal and no obstruction in the abstract, so a router
would take them. The SoC should still keep to the reserved tracks over the
whole outline, because the block was timed with wires on those tracks only.

``make m7-fill-timing`` stands in for the SoC's bus with one minimum-width
wire on each reserved track over the full height. It extracts the block with
and without them and times three cases: tracks empty, tracks filled with
quiet wires, and tracks switching, for which the couplings to the track wires
are doubled for setup and removed for hold. The filled tracks add 986.83 fF
of coupling to 11,247 nets, and the most on any one net is 1.616 fF, on a
clock net.

.. list-table:: Worst slack with the reserved tracks, run ``class-l2``,
   ``make m7-fill-timing`` (ps)
   :header-rows: 1

   * - tracks
     - setup, SS
     - hold, SS
     - hold, FF
   * - empty
     - 11.52
     - 23.38
     - 9.44
   * - filled
     - 11.30
     - 23.29
     - 9.59
   * - switching
     - 9.46
     - 22.80
     - 7.07

No path fails in any case. The SoC's own wires on these tracks, with their
drivers and the coupling to the straps, were not timed here.

Power
-----

The supply pins are the M9 straps in the last table of the pin list: twelve
VDD and twelve VSS straps, 1.6 um wide at a pitch of 12.096 um, from
y = 2.151 to 205.749 um. M8 and M9 are otherwise obstructed over the whole
outline, so the SoC's grid reaches the straps from above. The static drop
limit is 2% of the supply per rail, shared between the SoC and the block, and
the block takes 1% of it, measured from its M9 pins. The SoC's grid down to
those pins has the other 1%. Sign-off computes the block's drop with every
strap held at the ideal supply along its whole length, so the SoC must
connect every strap and not only a few.

The SRAMs have typical timing and power views only. Sign-off therefore adds
an assumed 2.0 mW for each ``fakeram_256x64`` (two of them) and 0.5 mW for
each ``fakeram_32x46`` (eight) to what their Liberty gives, 8.0 mW in all
(``signoff/kivu_doa.limits.toml``). The power and drop figures below are
estimates for that reason.

The whole sign-off run of ``class-l2`` ended SIGNOFF PASS. Its ``ir`` check
solves the static drop at the TT supply of 0.70 V, where 1% is 7 mV, and its
``power`` check takes the activity of the bench's workload run at 1.44 GHz.
That run has no cell delays, so glitch power is left out.

.. list-table:: Power and static drop, run ``class-l2``, sign-off (estimates)
   :header-rows: 1

   * - figure
     - value
     - limit
     - check
   * - worst drop on VDD
     - 0.40% (2.83 mV)
     - 1%
     - ``ir``
   * - worst drop on VSS
     - 0.43% (3.01 mV)
     - 1%
     - ``ir``
   * - block power at TT, workload
     - 76.62 mW
     -
     - ``power``
   * - of which the ten SRAMs
     - 16.71 mW
     -
     - ``power``

Clocks
------

``core_clk`` runs at 1.44 GHz (694.444 ps) and ``cfg_clk`` at 250 MHz (4 ns).
The two are asynchronous, and every crossing between them is inside the
block, so the SoC never has to relate them. Each copy has its own pair of
clock pins near the middle of its north edge (``core_clk`` at x = 86.556 um,
``cfg_clk`` at 61.500 um), so the ``core_clk`` pins of neighbouring copies
are 148.608 um apart.

The insertion delay from each clock pin to the flops, from
``make check-clock`` on run ``class-l2``, is below. The Liberty views carry
it as clock-tree-path arcs, so the SoC's clock tree tool can balance each
copy's pin against the rest of the chip.

.. list-table:: Clock insertion delay, run ``class-l2`` (ps)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - min
     - max
     - mean
     - skew
   * - ``core_clk``
     - SS
     - 15,847
     - 269.5
     - 284.1
     - 277.1
     - 14.7
   * - ``core_clk``
     - FF
     - 15,847
     - 158.4
     - 175.6
     - 169.2
     - 17.2
   * - ``cfg_clk``
     - SS
     - 166
     - 77.7
     - 80.6
     - 79.6
     - 2.9
   * - ``cfg_clk``
     - FF
     - 166
     - 44.9
     - 48.5
     - 47.4
     - 3.5

The ``core_clk`` pins of two neighbouring copies must switch within 15 ps of
each other, either way round, at every corner. The bus registers of the two
copies are joined through the abutted pins with no buffer between them, so
the margin for this skew is built into each copy. Every west input is held
15 ps past the mean clock arrival for hold, on top of the 8 ps hold
uncertainty. For setup, the output and input budgets of 347 ps each leave one
setup uncertainty (20.8 ps) spare on the joined path, which covers the skew.
The ``cfg_clk`` pins have no such rule, because no path runs from one copy's
``cfg_clk`` domain to another copy.

In scan shift both clocks run at 10 ns with ``scan_en`` high (see Scan).

Resets and the copy number
--------------------------

Both resets are active low and asynchronous at the pin. Inside, each passes
through a two-flop synchroniser into its own domain and into the other one,
so both clocks must run while either reset is held. ``core_rst_n`` must stay
low for at least 32 ``core_clk`` cycles and 4 ``cfg_clk`` cycles, and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles and 8 ``core_clk`` cycles.
A core reset alone clears the solver, its buffers and queue and every core
register (``CTRL`` included, so the copy takes nothing until its number is
written again), while the register port keeps answering. A cfg reset alone
clears the register port and the bridge, while the core goes on capturing,
solving and passing words east. The full behaviour, including accesses in
flight, is in the reset section of ``interface.rst``.

A copy in reset drives no valid beat and no occupied slot east, so it cuts
both buses for every copy east of it. When one copy is reset alone, both
buses must be idle (no valid beat and no occupied slot) from 64 ``core_clk``
cycles before its ``core_rst_n`` falls until 64 cycles after it rises. The
two-copy simulation (``tests/pair``) resets one copy between quiet periods of
this length.

Change a copy's number in ``CTRL`` only while that copy is idle with its queue
empty, that is while ``STATUS`` shows no detection in the buffer (bits 3:0),
no result queued (bits 10:8) and ``busy`` clear. A detection takes the number
that is in ``CTRL`` when it starts to load, not the one in force when it was
captured, so a detection still waiting in the buffer would carry the new
number in its result words.

Timing views
------------

``make views`` writes one Liberty view per corner from the routed netlist and
its extraction, with the functional constraints. Each view is an extracted
timing model of the port arcs, with the SRAMs on their typical view at every
corner.

.. list-table:: Liberty views of run ``class-l2``
   :header-rows: 1

   * - file
     - corner
     - voltage
     - temperature
   * - ``build/views/kivu_doa_SS.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``build/views/kivu_doa_TT.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``build/views/kivu_doa_FF.lib``
     - FF
     - 0.77 V
     - 0 C

Each view holds a setup and a hold arc at every input but ``scan_en`` (269),
a clock-to-output arc at every output (251), the clock-tree-path arcs, the
minimum pulse width and period of both clocks, and the pin capacitances. The
setup and hold arcs include the block's derates (0.95 and 1.05, and 0.90 and
1.10 on the SRAMs' own delays) but no clock uncertainty. The clock-to-output
arcs carry no derate, so the SoC applies its own. The views hold no power
data, and their area (18,267.5 um2) is a cell area, not the 30,918 um2
outline in the LEF. ``scan_en`` has no arc, because both modes
hold it constant (see Scan).

``make check-liberty`` compared each of the 4,160 port arcs of every view
with flat timing of the routed netlist and its extraction, at input and clock
slews of 0 and 80 ps, with each output loaded by its own capacitance and the
constraint's load. On run ``class-l2`` every arc is within the 10 ps limit at
SS, TT and FF. The largest difference is on the setup arc of
``res_in_data[58]``, 5.35 ps shorter in the SS view than in flat timing
(5.36 ps at TT, 5.37 ps at FF), so a west input's setup in the SoC can look
up to about 5.4 ps better than it is. Clock-to-output arcs agree within
0.6 ps. Other loads and slews were not compared.

To time the copies in the SoC, use the Liberty views with the SoC's own
constraints. Those must define ``core_clk`` at 694.444 ps and ``cfg_clk`` at
4 ns as asynchronous clocks (10 ns each in shift), propagate them into the
copies, set every copy's ``scan_en`` to 0 in functional mode and to 1 in
shift, and keep the neighbouring ``core_clk`` pins within 15 ps. The block's
own constraints, ``constraints/kivu_doa_func.sdc`` and
``constraints/kivu_doa_shift.sdc``, give the budgets the block was closed
against, from the mean clock arrival at its port registers. The SoC's timing
checks its own paths to these ports against the arcs of the views, and the
budgets show how much of each cycle the block took for itself.
``build/views/kivu_doa.sdc`` is the functional constraint as written for the
routed netlist, with those reference points resolved, for a flat run with
``kivu_doa.v`` and ``kivu_doa.spef``.

.. list-table:: Port budgets in functional mode (ps, from the mean clock
   arrival at the port registers)
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ``det_in_*``, ``res_in_*`` (input)
     - ``core_clk``
     - 347
     - -15
   * - ``det_out_*``, ``res_out_*`` (output, 4 fF load)
     - ``core_clk``
     - 347
     - 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``
       (input)
     - ``cfg_clk``
     - 1600
     - 0
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` (output, 10 fF load)
     - ``cfg_clk``
     - 1600
     - 0
   * - ``core_rst_n``, ``scan_in[14:0]`` (input)
     - ``core_clk``
     - 277.778
     - 0
   * - ``scan_out[14:0]`` (output, 10 fF load)
     - ``core_clk``
     - 277.778
     - 0
   * - ``scan_in[15]`` (input), ``scan_out[15]`` (output)
     - ``cfg_clk``
     - 1600
     - 0

The inputs are driven by a ``BUFx4_ASAP7_75t_L`` in these constraints. In
shift every budget is 4,000 ps against the 10 ns clocks.

``make pair-timing`` joins two copies, A west of B, into one netlist with each
copy's own extraction, and times it flat with copy B's ``core_clk`` moved by
0 and plus and minus 15 ps against copy A's. Setup is timed at SS and hold at
SS and FF. "All" is the worst path anywhere in the pair, "boundary" the worst
path from copy A into copy B.

.. list-table:: Two abutted copies, run ``class-l2``, ``make pair-timing``
   (slack in ps)
   :header-rows: 1

   * - skew of B
     - setup SS, all
     - setup SS, boundary
     - hold SS, all
     - hold SS, boundary
     - hold FF, all
     - hold FF, boundary
   * - 0
     - 13.25
     - 128.98
     - 24.15
     - 248.86
     - 5.78
     - 110.56
   * - +15
     - 13.25
     - 143.98
     - 24.15
     - 233.86
     - 5.78
     - 95.56
   * - -15
     - 13.25
     - 113.98
     - 24.15
     - 263.86
     - 5.78
     - 125.56

The worst setup path is inside a lane of copy A, and the worst hold path at
FF is the input ``res_in_data[31]`` of copy A, which still has its 15 ps hold
allowance. The boundary keeps at least 95 ps of hold and 114 ps of setup.

Every slack in this document times the SRAMs on their typical view with
doubled derates at every corner, so slack on paths through the SRAMs is an
estimate. None of the worst paths named above passes through an SRAM, and
the logs of ``make m7-fill-timing`` do not name their worst paths.

Scan
----

Each copy has 16 scan chains with their own ``scan_in`` and ``scan_out``
pins on the north edge. Chains 0 to 14 hold the ``core_clk`` flops and chain
15 the ``cfg_clk`` flops, and no chain mixes clocks. ``make check-layout``
found all 16,003 scan flops on the 16 chains on run ``class-l2``, and the
shift simulation gives the length of each chain.

.. list-table:: Scan chains, run ``class-l2``, ``make test-scan``
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - at ``scan_out``
   * - 0, 5, 10
     - ``core_clk``
     - 1,055
     - inverted
   * - 1 to 4, 6 to 9, 11 to 14
     - ``core_clk``
     - 1,056
     - true
   * - 15
     - ``cfg_clk``
     - 166
     - true

Note that chains 0, 5 and 10 invert their data between ``scan_in`` and
``scan_out``, so the SoC's test patterns must expect the complement there.

Shift runs both clocks at 10 ns with ``scan_en`` high, which selects the scan
input of every flop and holds every clock gate open through its test enable.
``scan_en`` is the one input without a port register. It drives 16,018 scan
enable pins (16,003 flops and 15 clock gates) through a buffer tree of 838
nets with at most 59 loads a net (``make check-layout``, run ``class-l2``). The
functional constraints hold it at 0 and the shift constraints at 1. The
shift constraints also give it a budget of 4,000 ps from the mean
``core_clk`` arrival, but with the pin held constant no path from it is
timed, and the Liberty views give only its capacitance (13.47 fF at SS).
Change ``scan_en`` only while both clocks are stopped.

``make test-scan`` shifts zeros, a walking one and random bits through all
16 chains of the routed netlist, 3,200 bits a chain, and every chain passed
on run ``class-l2``. It is a zero-delay simulation of shifting only.

Two broken copies of the netlist show that the simulation can fail.
``make test-scan-bad`` ties the scan input of the middle flop of chain 3 low
and passes only if chain 3 fails alone. ``make test-scan-gate-bad`` ties the
test enable (``SE``) of one clock gate low, given by ``SCAN_BAD_GATE``. In
shift the gate then opens only while its functional enable is high, and the
flops behind it miss the other shift edges. We find those flops by tracing
the gate's ``GCLK`` through clock buffers, inverters and further gates to
flop clock pins, and look up their chains in the chain table. The check
passes only if exactly those chains fail and every other chain passes. A
name that is not in the netlist, a cell that is not a clock gate, a gate with
no chain flop behind it, a failed build, a time-out and a result that can't
be read all fail it.

.. list-table:: Clock gate with its test enable tied low, release 1.0 netlist (layout of ``class-l2``)
   :header-rows: 1

   * - gate
     - flops behind it
     - their chains
     - chains that failed
     - check
   * - ``bridge_core.clock_gate.gate`` (default)
     - 160
     - 9 to 12
     - 9 to 12
     - pass
   * - ``engine.u_newton_clock_gate.gate``
     - 6,041
     - 0 to 14
     - none
     - fail

The Newton gate's functional enable is ``busy || rst``. With random bits in
the sequencer's state and the reset synchronizer it was high at every one of
the 4,272 shift edges, so the gate passed every edge even with ``SE`` low.
The shift simulation therefore does not notice a lost test enable on that
gate, and a gate can serve as the bad input only if its enable falls during
the shift. Note that the chain split is only as sharp as the
stitching allows. Flops of one unit are spread over many chains, and the
Newton gate's flops sit on every ``core_clk`` chain. Ten of the 15 gates
each clock one SRAM and no flop, so the check refuses them. The other three
(``det_buffer.clock_gate.gate`` and the two lane gates) were not simulated.

What was not checked
--------------------

* The SoC's own power grid, its bumps and its drop down to the M9 pins, and
  how its grid connects to the straps.
* Any orientation other than R0, and a row placed on the SoC's grid. The
  origin rule above comes from the track arithmetic, not from a SoC layout.
* Capture mode in scan, the timing of the ``scan_en`` tree, and any shift
  simulation with delays. There is no Liberty view for shift mode.
* A lost test enable on the Newton unit's clock gate, which the shift
  simulation does not see (see Scan).
* SRAM corners. The SRAMs have typical views only, so every figure that
  passes through them is an estimate.
* Antenna effects across the boundary, since the kit has no antenna rules,
  and DRC between abutted copies or between a copy and the SoC's wires.
* The SoC's wires on the reserved tracks as real nets, with their drivers,
  slews and the coupling they see.
* Four copies timed together. The pair check covers two copies and one
  boundary, with the same skew at every corner.
