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

Every figure here comes from run ``fold-l3``, the layout of release 1.4
(with every bus register placed within 10 um of its pin and every bus output
driven by a ``BUFx4_ASAP7_75t_L``), unless it names another run, and names
the check or report that gave it. These are the project checks on that
layout (``make check-layout``, ``check-clock``, ``views``, ``check-liberty``,
``pair-timing``, ``m7-fill-timing`` and ``test-scan``) and the whole sign-off
run of it. The ports, registers and bus formats are in ``interface.rst``.

Release 1.4
-----------

Release 1.4 has the function of release 1.3 in its RTL and a new layout from
synthesis on. The SoC sees it as follows.

* The function and the register map are release 1.3's, and ``ID`` reads
  version 0x0002. ``DROP_COUNT`` and ``NEWTON_MAX`` are cleared by their read
  (``interface.rst``, Clear on read), so firmware reads each once a radar
  frame and takes the value as that frame's figure. A read abandoned by
  ``cfg_rst_n`` after the core half answered it has cleared the register, so
  after a cfg reset the next read starts a new interval.
* The abstract ``views/kivu_doa.lef`` is byte for byte release 1.3's, so the
  pins, supplies, obstructions and reserved M7 tracks below hold unchanged.
* The Liberty views in ``views/`` are new, from the new layout.
* The hold contract of the buses between neighbouring copies has moved from
  the west inputs to the east outputs, and the minima of the bus budgets
  changed with it (see Clocks and the port budgets under Timing views).
* The layout is new (run ``fold-l3``), so every timing, power and scan
  figure below was measured again on it. The first two layouts of the
  folded RTL (``fold-l1`` and ``fold-l2``) were not released
  (``runs/fold-l1.rst``, ``runs/fold-l2.rst``).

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

The tables below are generated by ``scripts/pin_table.py`` with
``make pin-table``, which writes ``doc/pins.rst``, from the abstract of run
``class-l2`` (``build/views/kivu_doa.lef``, SHA-256 ``05b6671f60e47952``).
Every later layout, run ``fold-l3`` included, rebuilt that abstract byte for
byte, since none of them moved a pin. The script stops with an error and
writes no table if the LEF cannot be read, if a west pin and its
east twin differ in layer, offset or order, or if any pin is on the south
edge. ``make test-pins`` runs it on good and broken abstracts.

The two edges use the same band, 84.828 to 123.228 um from the south edge,
with one pin every four M4 tracks (0.192 um). For example, ``det_in_data[5]``
and ``det_out_data[5]`` are both at y = 84.828 + 5 x 0.192 = 85.788 um. The
north pins of chains 0 to 14 sit above the chain's own strip of the core, and
the register port, clocks, resets, scan enable and chain 15 form one group
near the middle.

.. include:: pins.rst

Bus pin loads
~~~~~~~~~~~~~

Each bus output register stands 4.9 to 7.0 um from its pin and drives it
through a ``BUFx4_ASAP7_75t_L`` port buffer (``make check-layout``), which is
the driver that the block's constraints assume on each bus input. Each bus
input goes through an input buffer to its register, which stands 5.1 to
7.1 um from the pin, so the pin loads the neighbour's output with its short
wire and one cell input. The block's constraints load each bus output with
4 fF, which covers every bus input pin. The figures are those of the Liberty
views (``make check-liberty``, bus capacitance), largest of the pin's rise
and fall capacitance.

.. list-table:: Bus pin capacitance and driver
   :header-rows: 1

   * - pins
     - direction
     - SS (fF)
     - TT (fF)
     - FF (fF)
     - driver inside the macro
   * - ``det_in_*``
     - input
     - 0.466 to 1.186
     - 0.480 to 1.214
     - 0.502 to 1.257
     - none (input buffer)
   * - ``res_in_*``
     - input
     - 0.466 to 1.027
     - 0.480 to 1.054
     - 0.502 to 1.097
     - none (input buffer)
   * - ``det_out_*``
     - output
     - 0.167 to 0.359
     - 0.167 to 0.359
     - 0.167 to 0.359
     - ``BUFx4_ASAP7_75t_L``
   * - ``res_out_*``
     - output
     - 0.165 to 0.359
     - 0.165 to 0.359
     - 0.165 to 0.359
     - ``BUFx4_ASAP7_75t_L``

In two abutted copies, copy A's bus output therefore drives under 1.7 fF of
copy B's pin and its own, against the 4 fF of the constraints.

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
are doubled for setup and removed for hold. The filled tracks add 1,021.48 fF
of coupling to 10,809 nets, at most 1.75 fF on any one net, which is a clock
net (``clknet_6_2__f_core_clk_root10759``).

.. list-table:: Worst slack with the reserved tracks, ``make m7-fill-timing``
   (ps)
   :header-rows: 1

   * - tracks
     - setup, SS
     - hold, SS
     - hold, FF
   * - empty
     - 15.97
     - 26.99
     - 11.44
   * - filled
     - 15.94
     - 26.98
     - 11.46
   * - switching
     - 11.85
     - 24.78
     - 7.76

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

The whole sign-off run of ``fold-l3`` ended SIGNOFF PASS. Its ``ir`` check
solves the static drop at the TT supply of 0.70 V, where 1% is 7 mV, and the
``power`` check takes the activity of the bench's workload run at 1.44 GHz.
That run has no cell delays, so glitch power is left out.

.. list-table:: Power and static drop, sign-off (estimates)
   :header-rows: 1

   * - figure
     - value
     - limit or goal
     - check
   * - worst drop on VDD
     - 0.38043% (2.66 mV)
     - 1%
     - ``ir``
   * - worst drop on VSS
     - 0.40357% (2.82 mV)
     - 1%
     - ``ir``
   * - block power at TT, workload
     - 60.66 mW
     - 68 mW
     - ``power``, ``goals``
   * - of which flops
     - 18.08 mW
     -
     - ``power``
   * - of which the clock tree and gates
     - 6.78 mW
     -
     - ``power``
   * - of which the ten SRAMs
     - 16.74 mW
     -
     - ``power``
   * - of which the other logic
     - 19.07 mW
     -
     - ``power``
   * - leakage, included above
     - 1.53 mW
     -
     - ``power``

The parts are the sequential, clock, macro and combinational figures of the
``power`` check. The sum of its instance table gives the same total and SRAM
power once the assumed 8.0 mW is added. The other logic holds the 201 bus
port buffers, the hold buffers and the cells of the repair stages. Release
1.3 drew 60.375 mW on the same workload.

The worst drop on both rails is at one buffer of the clock tree behind the
clock gate of lane 0 (``clkbuf_5_1__f_engine__1612_``), at 38.34, 62.91 um
on VDD and 38.34, 62.64 um on VSS. The clock of register groups inside the
units is gated (see Clock gates in ``specification.rst``), so the power
depends on the workload. A copy that always has a detection to solve draws
close to the figure above. An idle copy should draw less, because the lane
and Newton unit gates close while the engine is not busy, but idle power was
not measured.

Clocks
------

``core_clk`` runs at 1.44 GHz (694.444 ps) and ``cfg_clk`` at 250 MHz (4 ns).
The two are asynchronous, and every crossing between them is inside the
block, so the SoC never has to relate them. Each copy has its own pair of
clock pins near the middle of its north edge (``core_clk`` at x = 86.556 um,
``cfg_clk`` at 61.500 um), so the ``core_clk`` pins of neighbouring copies
are 148.608 um apart.

The insertion delay from each clock pin to the flops, from
``make check-clock``, is below. It counts the flops behind the 58 clock gates
and the free ones alike. The Liberty views carry it as clock-tree-path arcs,
so the SoC's clock tree tool can balance each copy's pin against the rest of
the chip.

.. list-table:: Clock insertion delay (ps)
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
     - 15,854
     - 314.3
     - 341.2
     - 324.9
     - 26.9
   * - ``core_clk``
     - FF
     - 15,854
     - 184.8
     - 209.4
     - 195.8
     - 24.7
   * - ``cfg_clk``
     - SS
     - 166
     - 67.0
     - 68.6
     - 67.9
     - 1.7
   * - ``cfg_clk``
     - FF
     - 166
     - 39.9
     - 41.4
     - 40.5
     - 1.5

The tree spreads the ``core_clk`` sinks over 26.9 ps at SS (34.2 ps in
release 1.3), inside the 60 ps that ``make check-clock`` allows.
The SoC's tree must balance each copy's ``core_clk`` pin to the views of this
release.

The ``core_clk`` pins of two neighbouring copies must switch within 15 ps of
each other, either way round, at every corner. The bus registers of the two
copies are joined through the abutted pins with no buffer between them, so
the margin for this skew is built into each copy. Each east output
(``det_out_*``, ``res_out_*``) promises no change before 15 ps after the
copy's mean ``core_clk`` arrival at its port registers, and each west input
(``det_in_*``, ``res_in_*``) may change from 0 ps after the copy's own mean
arrival. Because the two clock pins may switch up to 15 ps apart, the east
output's 15 ps covers that skew for the west input's 0 ps. Both ends are
timed with the 8 ps hold uncertainty on top. For setup, the output and input
budgets of 347 ps each leave one setup uncertainty (20.8 ps) spare on the
joined path, which covers the skew. The ``cfg_clk`` pins have no such rule,
because no path runs from one copy's ``cfg_clk`` domain to another copy.

Sign-off's ``clocks`` check finds every ``core_clk`` port register within
4.439 ps of the mean arrival at SS, 8.138 ps at TT and 9.933 ps at FF,
against its limit of 34.722 ps, and the clock slew at most 28.7 ps at TT.
Sign-off's ``slack`` check times the east outputs against their promise,
with the hold uncertainty, and their worst hold is +87.0 ps at SS and
+36.9 ps at FF, both at ``res_out_data[0]``.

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

.. list-table:: Liberty views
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

Each view holds a setup and a hold arc at every input but ``scan_en`` and
the unused ``cfg_addr[1:0]`` (267 inputs, and 269 arcs of each kind, because
both resets have them against both clocks), a clock-to-output arc at every
output (251), the clock-tree-path arcs, the minimum pulse width and period of
both clocks, and the pin capacitances. The setup and hold arcs include the
block's derates (0.95 and 1.05, and 0.90 and 1.10 on the SRAMs' own delays)
but no clock uncertainty. The clock-to-output arcs carry no derate, so the
SoC applies its own. The views hold no power data, and their area
(18,167.479 um2) is a cell area, not the 30,918 um2 outline in the LEF.
``scan_en`` has no arc, because both modes hold it constant (see Scan).

``make check-liberty`` compared each of the 4,160 port arcs of every view
with flat timing of the routed netlist and its extraction, at input and clock
slews of 0 and 80 ps, with each output loaded by its own capacitance and the
constraint's load. Every arc is within the 10 ps limit at SS, TT and FF. The
largest differences are on the setup arcs of ``core_rst_n`` to both clocks
at 80 ps slew, 0.86 to 0.88 ps shorter in the views than in flat timing at
every corner, so an input's setup in the SoC can look up to about 1 ps better
than it is. Clock-to-output arcs agree within 0.64 ps. Other loads and slews
were not compared.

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
     - 0
   * - ``det_out_*``, ``res_out_*`` (output, 4 fF load)
     - ``core_clk``
     - 347
     - -15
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

``make pair-timing`` joins two copies, A west of B, into one netlist and
times it flat with copy B's ``core_clk`` moved by 0 and plus and minus 15 ps
against copy A's. Each copy's inner nets keep the block's extraction. A net
that crosses a copy's edge gets the block's wire on each side it reaches,
joined at the top port or, between the copies, at the abutted pin, so a
boundary path carries copy A's output wire and copy B's input wire. The port
budgets of the outer ports count from the mean clock arrival of the corner
being timed, as the block's constraints define them. Setup is timed at SS and
hold at SS and FF. "All" is the worst path anywhere in the pair, "boundary"
the worst path from copy A into copy B.

.. list-table:: Two abutted copies, ``make pair-timing`` (slack in ps)
   :header-rows: 1

   * - skew of B
     - setup SS, all
     - setup SS, boundary
     - hold SS, all
     - hold SS, boundary
     - hold FF, all
     - hold FF, boundary
   * - 0
     - 7.21
     - 236.82
     - 27.61
     - 183.40
     - 11.41
     - 75.02
   * - +15
     - 7.21
     - 251.82
     - 27.61
     - 168.40
     - 11.41
     - 60.02
   * - -15
     - 7.21
     - 221.82
     - 27.61
     - 198.40
     - 11.41
     - 90.02

At every skew the worst setup path of the pair lies inside the Newton unit of
copy B, from ``insert_held`` to ``angle_choice[1][14]``. It reads 7.21 ps
in the pair's flat timing, 24.91 ps lower than the 32.12 ps that sign-off
gives the same startpoint and endpoint, and the cause is not known (see
``runs/fold-l1.rst``). The worst hold path at SS lies inside lane 0 of
copy A, and at FF it runs from copy A's outer port ``cfg_addr[6]`` to its
register (``reg_port.word[4]``).

With B's clock 15 ps early the worst boundary setup path, from
``feedthrough.out_data[21]`` of copy A to ``beat_data[21]`` of copy B, has
221.82 ps to spare. The worst boundary hold path at FF runs from
``result_chain.out_data[13]`` of copy A to ``slot_data[13]`` of copy B with
B's clock 15 ps late. Copy A's clock to output on it is 55.04 ps from the
flop's clock pin to the pin (clock to ``QN``, an inverter and the ``BUFx4``
port buffer), and copy B's input buffer and three hold buffers add 64.65 ps,
which leaves 60.02 ps of hold (83.02 ps in release 1.3).

Release 1.1 (run ``gate-l2``) kept only 3.69 ps of boundary setup at -15 ps
skew, because its bus output registers stood up to 119 um from their pins
behind small port buffers and its west input pins carried up to 22 fF of
wire. With every bus register next to its pin, the boundary keeps over
200 ps of setup at the 15 ps skew limit.

Every slack in this document times the SRAMs on their typical view with
doubled derates at every corner, so slack on paths through the SRAMs is an
estimate. None of the worst paths named above passes through an SRAM, and
the logs of ``make m7-fill-timing`` do not name their worst paths.

Scan
----

Each copy has 16 scan chains with their own ``scan_in`` and ``scan_out``
pins on the north edge. Chains 0 to 14 hold the ``core_clk`` flops and chain
15 the ``cfg_clk`` flops, and no chain mixes clocks. The shift simulation
found all 16,010 scan flops on the 16 chains and gives the length of each
chain.

.. list-table:: Scan chains, ``make test-scan``
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - at ``scan_out``
   * - 3, 7, 11, 14
     - ``core_clk``
     - 1,057
     - inverted
   * - 0 to 2, 4 to 6, 8 to 10, 12, 13
     - ``core_clk``
     - 1,056
     - true
   * - 15
     - ``cfg_clk``
     - 166
     - true

Note that chains 3, 7, 11 and 14 invert their data between ``scan_in`` and
``scan_out``, so the SoC's test patterns must expect the complement there.
The chains of release 1.0 had other lengths and inverted other chains.

Shift runs both clocks at 10 ns with ``scan_en`` high, which selects the scan
input of every flop and holds every clock gate open through its test enable.
``scan_en`` is the one input without a port register. It drives 16,068 scan
enable pins (16,010 flops and 58 clock gates) through a buffer tree of 958
nets with at most 60 loads a net (``make check-layout``). The functional
constraints hold it at 0 and the shift constraints at 1. The
shift constraints also give it a budget of 4,000 ps from the mean
``core_clk`` arrival, but with the pin held constant no path from it is
timed, and the Liberty views give only its capacitance (14.31 fF at SS).
Change ``scan_en`` only while both clocks are stopped.

``make test-scan`` shifts zeros, a walking one and random bits through all
16 chains of the routed netlist, 3,203 bits a chain, and every chain
passed. It is a zero-delay simulation of shifting only.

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
be read all fail it. Both broken copies were run on the netlist of
``fold-l3``: the cut chain 3 failed alone, and the gate below failed exactly
its three chains.

.. list-table:: Clock gate with its test enable tied low, ``make test-scan-gate-bad``
   :header-rows: 1

   * - netlist
     - gate
     - flops behind it
     - their chains
     - chains that failed
     - check
   * - release 1.4 (``fold-l3``)
     - ``result_chain.g_word[5].u_gate.gate`` (default)
     - 68
     - 3 to 5
     - 3 to 5 (from shift cycle 3,202 to 3,205)
     - pass
   * - release 1.2 (``strip-l2``)
     - ``result_chain.g_word[5].u_gate.gate`` (default)
     - 68
     - 3 to 6
     - 3 to 6 (from shift cycle 3,221 to 3,858)
     - pass
   * - release 1.1 (``gate-l2``)
     - ``result_chain.g_word[5].u_gate.gate`` (default)
     - 68
     - 8 to 12
     - 8 to 12 (from shift cycle 1,073 or 2,129)
     - pass
   * - release 1.0 (``class-l2``)
     - ``bridge_core.clock_gate.gate``
     - 160
     - 9 to 12
     - 9 to 12
     - pass
   * - release 1.0 (``class-l2``)
     - ``engine.u_newton_clock_gate.gate``
     - 6,041
     - 0 to 14
     - none
     - fail

A result queue word's gate opens only on a push to its word, which the
shift never makes, so its flops miss every shift edge once their test enable
is lost. The Newton unit's gate of release 1.0, whose functional enable is
``busy || rst``, was high at every one of the 4,272 shift edges with random
bits in the sequencer's state and the reset synchroniser, so the gate passed
every edge even with ``SE`` low. The shift simulation therefore does not
notice a lost test enable on a gate whose enable stays high under shifted
data; the unit gates of the lanes and the Newton unit are of that kind, and a
gate can serve as the bad input only if its enable falls during the shift.
The chain split is only as sharp as the stitching allows: the flops of one
unit are spread over many chains. Of the 58 gates, only the one above was
simulated with its test enable tied low, on the layouts of releases 1.1, 1.2
and 1.4; the gates that clock one SRAM and no flop are refused by the check.

What was not checked
--------------------

* The SoC's own power grid, its bumps and its drop down to the M9 pins, and
  how its grid connects to the straps.
* Any orientation other than R0, and a row placed on the SoC's grid. The
  origin rule above comes from the track arithmetic, not from a SoC layout.
* Capture mode in scan, the timing of the ``scan_en`` tree, and any shift
  simulation with delays. There is no Liberty view for shift mode.
* A lost test enable on a unit gate (the lanes' and the Newton unit's),
  which the shift simulation does not see (see Scan), and on 57 of the 58
  gates, which were not simulated with it tied low.
* Idle power.
* SRAM corners. The SRAMs have typical views only, so every figure that
  passes through them is an estimate.
* Antenna effects across the boundary, since the kit has no antenna rules,
  and DRC between abutted copies or between a copy and the SoC's wires.
* The SoC's wires on the reserved tracks as real nets, with their drivers,
  slews and the coupling they see.
* Four copies timed together. The pair check covers two copies and one
  boundary, with the same skew at every corner.
