Kivu-DOA specification
======================

Kivu-DOA finds up to four targets in one range-Doppler detection of a
128-channel sparse MIMO virtual array and returns the spatial frequency and the
complex amplitude of each. It is one flat hard macro, ``kivu_doa``, on ASAP7 at
1.44 GHz. The SoC abuts four copies from west to east, and both buses pass
through every copy, so the east and west pins of the macro are mirror images.

The ports, registers, bus formats and reset rules are in ``interface.rst``.
This document covers the algorithm, the number formats, the schedule, the
microarchitecture, the floorplan and the clocks. The reference model
(``model/kivu_model.py``) fixes every width, rounding step and saturation point,
and the RTL matches it bit for bit.

Algorithm
---------

The solver is matching pursuit with Newton refinement. For each new component
we correlate the residual against the 64 atoms of a coarse grid, then against
8 atoms of a zoom grid eight times finer around the best coarse atom. We then
run three cyclic Newton rounds over all components found so far, and refit all
amplitudes by least squares over the complex Gram system. The search stops
after the target limit (``CTRL``) or when the best coarse power falls below the
threshold (``THRESH``).

An atom for spatial frequency ``w`` is :math:`a_e(w) = e^{j \pi w p_e / 2^{15}}`,
where :math:`p_e` is the position of element ``e`` in half wavelengths (0 to
255) and ``w`` is a signed 16-bit number in which :math:`2^{15}` stands for pi.
So ``w`` is the sine of the azimuth times :math:`2^{15}`, and atoms repeat with
period :math:`2^{16}` in ``w``, which handles the plus and minus pi wrap with no
special case.

Coarse passes use only elements 0 to 63. Their positions must span at most 64
half wavelengths (for example 0 to 63), so that a target midway between two
coarse atoms still falls inside both atoms' main lobes. Over the full aperture
the coarse step of 1024 would be wider than the main lobe, and such a target
could fall into both atoms' nulls. Positions are 8 bits wide so that the zoom
step of 128 stays inside the main lobe of the full aperture. Both are rules for
the position table, which the SoC writes through the register port.

Coarse search by position class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coarse atoms are 1024 apart, so atoms ``a``, ``a + 16``, ``a + 32`` and
``a + 48`` are a quarter turn apart in ``w``. For an element at position ``p``
their phases differ by ``p`` quarter turns, and the steering values by exactly
:math:`j^{p}`, :math:`j^{2p}` and :math:`j^{3p}`: the sine table is
quarter-wave symmetric, and a quarter turn of the phase only swaps and negates
the table's outputs. The product rounds to nearest even, which is symmetric
about zero, so :math:`\overline{a_e(w + 2^{14} k)} u_e` equals
:math:`j^{-pk} \overline{a_e(w)} u_e` bit for bit.

A coarse pass over atom ``a`` (``a = 0..15``) therefore keeps four class sums
:math:`S_m = \sum_{p_e \bmod 4 = m} \overline{a_e(w)} u_e`, and the four atoms'
correlations follow from them by adds and part swaps alone:

.. math::

   c(w + 2^{14} k) = S_0 + (-j)^k S_1 + (-1)^k S_2 + j^k S_3 ,\quad k = 0..3

So the coarse search takes 16 passes, and every correlation, power and result
word is the one that 64 passes would give. The atoms reach the peak selector in
the order 0, 16, 32, 48, 1, 17, and so on to 63. The peak selector keeps an
atom when its power is greater than the best so far, or equal to it at a lower
atom index, so it returns exactly what a scan from 0 to 63 with a strict
comparison returns. Ties are real: for a real-valued detection on positions 0
to 63, :math:`c(-w)` is the conjugate of :math:`c(w)`, and atoms 12 and 52 can
tie at the maximum.

Passes
~~~~~~

Every pass streams the residual ``r`` through the lanes, forms

.. math::

   u_e = r_e - x_{out} a_e(w_{out}) + x_{in} a_e(w_{in})

and correlates ``u`` against the atom under test :math:`a(w_A)`:

.. math::

   c = \sum_e \overline{a_e(w_A)} u_e ,\quad
   m_1 = \sum_e p_e \overline{a_e(w_A)} u_e ,\quad
   m_2 = \sum_e p_e^2 \overline{a_e(w_A)} u_e

A writing pass stores ``u`` in the other half of the residual store. The in
atom and the atom under test are always the same frequency, so each lane needs
two steering streams: stream A (under test, and in) and stream B (out).

We call a component pending when its subtraction is owed by the stored
residual. A Newton pass of component ``j`` adds ``j`` back and subtracts the
pending component at its newest angle, so after the pass ``j`` is pending. At
most one component is pending between passes, except for the moment after a
zoom, when the new component has not been subtracted yet either. The first
Newton pass of the set then takes the old pending component and subtracts the
new one, so no pass needs a third atom.

.. list-table:: Pass table for component ``k`` (``P`` pending, ``N`` new)
   :header-rows: 1
   :widths: 16 10 14 14 14 8 24

   * - pass
     - count
     - atom under test
     - out atom
     - in atom
     - writes
     - result
   * - coarse
     - 16
     - ``a << 10``, a = 0..15
     - ``P``
     - none
     - no
     - class sums, so the power of atoms a, a + 16, a + 32, a + 48, elements 0 to 63
   * - zoom
     - 8
     - best + (2z - 7) x 64
     - ``P``
     - none
     - no
     - power and ``c`` of each atom
   * - Newton, first of set with a pending ``P``
     - 1
     - ``P``
     - ``N``
     - none
     - yes
     - step of ``P``
   * - Newton, other
     - 3k in all
     - ``j``
     - pending
     - ``j``
     - yes
     - step of ``j``
   * - Gram
     - k(k+1)/2
     - ``i``
     - ``j`` (u = a_j)
     - none
     - no
     - :math:`G_{ij}`
   * - correlate
     - k
     - ``i``
     - pending
     - none
     - no
     - :math:`b_i`
   * - rebuild
     - ceil((k-1)/2)
     - any
     - :math:`\delta_a` at ``a``
     - :math:`-\delta_b` at ``b``
     - yes
     - none

The order of the Newton passes is fixed when a set starts: the component
pending at that point, then the new one, then the rest in index order. All
three rounds of the set visit the components in that one order. With two
components or more, the component pending after a round is the one visited
last, so the second and third rounds do not start with the pending component.
For example, component 0 is pending when the fourth component joins, and every
round of that set visits 0, 3, 1 and 2, although component 2 is pending from
the end of the first round on. The rebuild subtracts the amplitude corrections
of every component except the pending one, two per pass. The pending component
needs no rebuild because it is not subtracted in the stored residual, and its
next subtraction uses its corrected amplitude. The coarse and zoom passes of
the next component therefore subtract the pending atom, so a strong target
that is pending can't be found a second time.

For a detection with a single component there is no pending atom before the
first Newton pass, and every Newton pass of that component has no in or out
atom.

Newton step
~~~~~~~~~~~

With :math:`S = |c|^2` and :math:`\theta = \pi w / 2^{15}`, the derivatives are
:math:`S' = 2\,\mathrm{Im}(\bar c m_1)` and
:math:`S'' = 2(|m_1|^2 - \mathrm{Re}(\bar c m_2))`. The step is
:math:`-S'/S''` converted to ``w`` units, rounded and clamped to plus or minus
64 (half the zoom step). When :math:`S''` is not negative there is no maximum
to aim at. This happens when the angle starts past the inflection of
:math:`|c|^2`, which for the position table of the test cases lies about 100
units from the peak. The step is then the clamp of 64 in the direction of
:math:`S'`, and zero if :math:`S'` is zero as well, so a start on the flank
still climbs toward the peak.

The sums are first shifted right by a common amount so that ``c`` fits 16
bits, which keeps the products short. The division then needs only eight
compare-and-subtract steps, because the quotient is clamped.

Refit
~~~~~

The Gram passes give :math:`G_{ij} = \sum \overline{a_i} a_j` and the correlate
passes :math:`b_i = \sum \overline{a_i} u` with the pending atom subtracted, so
``b`` is the correlation with the full residual. The solver forms the
:math:`LDL^H` factors of ``G``, solves for the amplitude corrections
:math:`\delta`, and adds them to the amplitudes. We solve for corrections
rather than amplitudes because the detection itself is no longer in the
residual store.

The diagonal of ``G`` is computed, not taken as 128, because quantised sine and
cosine values don't have unit magnitude.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rounding and saturation
   * - input sample
     - signed 16-bit I and Q
     - sign-extended into the residual
   * - residual ``r``, ``u``
     - signed 23-bit I and Q
     - ``u`` saturates to 23 bits
   * - amplitude ``x``, correction :math:`\delta`
     - signed 23-bit I and Q
     - saturate to 23 bits
   * - frequency ``w``
     - signed 16-bit, :math:`2^{15}` = pi
     - wraps
   * - position :math:`p_e`
     - unsigned 8-bit
     -
   * - phase
     - 16 bits, :math:`2^{16}` = one turn
     - :math:`w p_e` modulo :math:`2^{16}`
   * - steering value
     - signed 16-bit, :math:`2^{14}` = 1
     - table and fine rotation, below
   * - term :math:`x a / 2^{14}`
     - exact product, rounded by 14 bits
     - round to nearest even
   * - product :math:`\bar a u / 2^{14}`
     - 25-bit I and Q
     - round to nearest even
   * - ``c``, :math:`m_1`, :math:`m_2`
     - 32, 40 and 48 bits
     - exact sums
   * - class sums :math:`S_m`, combined coarse ``c``
     - 32 bits
     - exact sums
   * - power
     - 47-bit
     - each part of ``c`` rounded by 8 bits, then squared
   * - new amplitude
     - ``c`` of the best zoom atom rounded by 7 bits
     - saturate to 23 bits

A sum needs no saturation. Each part of a product is at most
:math:`|a||u| / 2^{14} < 2^{22.6}`, because a steering value's magnitude is
under :math:`2^{14} + 2` and a residual's under :math:`2^{22.5}`. A class sum, and each part of
a combined coarse ``c``, adds at most 64 such parts with signs, whatever the
position table, so it stays under :math:`2^{28.6}` and fits 32 bits with room.
The same holds for a lane's share and for every partial sum of the adder tree.
In a coarse pass :math:`S_1` and :math:`S_2` travel in the :math:`m_1` and
:math:`m_2` accumulators, which are wider still.

Every rounding step in the design is round to nearest, ties to even. A right
shift by ``n`` with this rounding is
``(v + 2^(n-1) - 1 + bit_n(v)) >> n``, one adder and no comparison.

The steering value comes from a quarter-wave table of 257 entries,
:math:`T_i = \lfloor 2^{14} \sin(\pi i / 512) + 1/2 \rfloor`, indexed by the top
10 bits of the phase with the quadrant folded, followed by a fine rotation by
the low 6 bits: :math:`\cos = C - \mathrm{rne}(S B_f, 20)` and
:math:`\sin = S + \mathrm{rne}(C B_f, 20)`, with
:math:`B_f = \lfloor 32 \pi f + 1/2 \rfloor`. The second-order term of the
rotation is below 0.3 LSB and is left out.

In the solver, the Gram matrix is first rounded by 7 bits, so that a diagonal
entry of a unit atom is about :math:`2^{14}`. The factor ``L`` is kept in
20-bit fixed point with 14 fraction bits, ``D`` in 24 bits, and intermediate
vectors in 32 bits, all saturating. The reciprocal :math:`2^{28}/D` is rounded
to nearest even, limited to 24 bits, and is zero for :math:`D \le 0`. A
singular system (two components at one angle) therefore leaves the later
component's correction at zero, with no error.

Schedule
--------

The lanes split the elements of every pass: lane ``l`` takes the elements
``e = g * LANES + l`` in group ``g``, so a full pass takes
:math:`\lceil 128 / LANES \rceil` cycles and a coarse pass
:math:`\lceil 64 / LANES \rceil`. All lanes work on the same atom. Zoom,
Gram and correlate passes follow each other with no gap. Coarse passes leave
one idle cycle between them, in which the lanes send their fourth class sum. A
Newton pass waits for the previous angle, and a pass after a writing pass waits
for its last write.

The coarse search takes
:math:`16 \lceil 64 / LANES \rceil + 15 + 28` cycles, from its first group to
the first zoom group. The 28 cycles after the last group are the lane pipeline
and transport (19), the fourth class sum (1), the combine register (1), the
three atoms after the first of the last pass (3), the power pipeline and
decision (4), and the start of the zoom search (1). The zoom search ends 24
cycles after its last group, one more than before the combine register was
added.

The model counts the cycles of every pass, and its count equals the RTL's
``DET_CYCLES``. At ``LANES = 2`` a detection with four targets takes 10,074
cycles, against the target of 12,000. The coarse search is 555 of them for each
component, where 64 passes took 2,071.

.. list-table:: Four-target detection, cycles (model)
   :header-rows: 1

   * - lanes
     - detection
     - Newton update
     - update limit
   * - 2
     - 10,074
     - 86
     - 88
   * - 3
     - 7,418
     - 65
     - 66
   * - 4
     - 5,978
     - 54
     - 56
   * - 5
     - 5,242
     - 48
     - 49
   * - 6
     - 4,742
     - 44
     - 45

Every lane count from two up meets the throughput target. With 64 coarse
passes two lanes took 16,134 cycles and missed it.

Size
~~~~

``LANES`` is set to the value whose placed cell count comes nearest the
planned 86,000. Synthesis at the slow corner gives about 26,500 cells a lane
and about 51,700 for the rest of the design (104,700 at two lanes), and the
routed layout adds about 13% in clock tree, hold and repair buffers. Three
lanes would give about 128,000 synthesized cells, beyond the about 110,000
that one sign-off run of a level fits on our machine, so the lane count is two.
With the coarse search by position class a four-target detection then takes
10,074 cycles, inside the 12,000-cycle target. The lanes and the
Newton unit are 1.6 and 3.4 times their first estimates (16,000 and 10,000
cells), mostly in multiplier slices and in the registers that the stage
budget at 694 ps needs.

The outline was fixed at RTL freeze. The routed layout then held about
18,300 um2 of cells, taps and macros, which wants a core of about
29,500 um2 for 62% utilisation. With the 1.4 aspect ratio, the 1.728 um width
unit and a 2.16 um margin round the core, 86 units (148.608 by 208.051 um,
30,918 um2, core 29,374 um2) gave 62.4%, the nearest to 62%; 85 units gave
63.9%. The coarse search by position class came later, inside the same
outline, and the routed layout of release 1.4 (run fold-l3) holds
18,371 um2, 62.5% of the core, under the 63% that the floorplan check
allows.

Newton loop
~~~~~~~~~~~

One Newton update, from the first residual read to the new angle in place, must
take at most :math:`128/LANES + 24` cycles. The stages outside the streaming of
the groups are:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - residual read (address register, macro, crossbar and output register)
     - 2
   * - residual update :math:`u = r - t_{out} + t_{in}`
     - 1
   * - complex multiply :math:`\bar a u`
     - 3
   * - moment weighting and accumulation
     - 2
   * - output register of the lane
     - 1
   * - lane to centre transport
     - 2
   * - adder tree across the lanes
     - 2
   * - normalisation to a shared shift
     - 1
   * - products for :math:`S'` and :math:`S''`
     - 3
   * - division and step
     - 4
   * - clamp and angle write
     - 2

The terms :math:`x a` need no residual, so they are computed while the read is
in flight. The stages add up to 23 cycles from the read of the last group to
the new angle, and the last group's read comes
:math:`\lceil 128/LANES \rceil - 1` cycles after the first, so an update takes
:math:`\lceil 128/LANES \rceil + 22` cycles, one or two inside the limit
(the limit counts whole cycles, so at three lanes it is 66). The steering generator needs six more cycles
from the new angle to the next pass's first read, because its phase multiply,
table and fine rotation come before the read.

Residual store
--------------

Element ``e`` is in bank ``e mod 8``, word ``e div 8`` of one half (words 0 to
15) or the other (16 to 31). A writing pass reads one half and writes the
other, then the halves swap. Every macro is single-port. With four lanes a pass
reads banks 0 to 3 on even cycles and 4 to 7 on odd cycles, and writes each
element seven cycles after its read, on the other set of banks. Seven is odd,
so the writes always land on the banks that are not being read. The same
latency is free of conflicts at two and three lanes. At five and six lanes one
pass's reads and writes exceed one access per bank per cycle, so each bank gets
an eight-entry write queue that drains in the cycles its bank is not read.
Reads keep priority, and a pass that reads a half waits until that half has no
queued write. At two to four lanes the writes go straight to the banks.

Each SRAM wrapper gates the macro's clock with its chip enable, so idle macros
draw no clock power, and asserts that its macro never gets two accesses in one
cycle.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - correlator lane (x ``LANES``)
     - position table share, two steering streams (phase multiply, sine
       table, fine rotation), terms :math:`x a`, residual update, complex
       multiply, moment weighting, four accumulators (``c``, :math:`m_1`,
       :math:`m_2`, and :math:`S_3` in coarse passes)
   * - Newton and refit unit
     - transport registers, adder tree, normalisation, products, pipelined
       divider, clamp, component table, Gram solver with a serial reciprocal
   * - peak selector
     - class combine, power of each atom, best of 64 coarse and 8 zoom
       atoms, stop test
   * - sequencer
     - pass schedule, half selection, loader, result words, cycle counters
   * - residual store
     - eight ``fakeram_32x46``, read crossbar, write path
   * - detection buffer
     - capture from the west bus, eight slots, two ``fakeram_256x64``
   * - feed-through and result chain
     - port registers, 16-word result queue, free-slot insertion
   * - register port
     - ``cfg_clk`` registers, four-phase bridge, core register file

The lanes' sums meet in one adder tree in the Newton unit. The sums travel with
a tag (pass kind and index), so the Newton unit needs no schedule of its own.

In a coarse pass each lane steers every product into one of its four
accumulators by the element's position modulo 4: ``c`` takes class 0,
:math:`m_1` class 1, :math:`m_2` class 2 and a fourth accumulator class 3. The
moment weighting is bypassed, since a coarse pass needs no moments. After the
last group the lane drives :math:`S_0`, :math:`S_1` and :math:`S_2` on its three
sum channels, and in the next cycle :math:`S_3` on the ``c`` channel, which
the ``c`` accumulator copies from the fourth one. The transport's first stage
loads the ``c`` channel once more for a coarse pass and holds the other two,
so the centre sees all four totals with no added channel or adder. The peak
selector holds :math:`S_0`, then forms one atom's correlation a cycle for
``k = 0..3`` from the held totals and feeds it to the existing power pipeline.
Newton passes take the same path as before, with no stage added inside the
loop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 694.444 ps (36 x 40 MHz)
     - north pin
   * - ``cfg_clk``
     - 4 ns, asynchronous to ``core_clk``
     - north pin
   * - both, in scan shift
     - 10 ns
     - the same pins

Each reset passes through a two-flop synchroniser into its own domain, and
every flop behind it that needs a reset gets it synchronously. Every flop is a
plain D flop, because ASAP7's scan flops have no asynchronous reset. Every
clock gate is held open while its domain's reset is asserted, so gated flops
see the edges that reset them.

The minimum lengths in ``interface.rst`` are derived here. The core reset must
pass the two-flop synchroniser (2 cycles), open the clock gates (1 cycle), and
act on the flops (1 cycle). The engine's deepest pipeline needs no flush,
because every valid flag in it is reset at once. The cfg side must also see the
core reset, through its own synchroniser, for at least one ``cfg_clk`` edge
after two stages, so the core reset must last at least four ``cfg_clk`` cycles
(16 ns, 23 ``core_clk`` cycles). We state 32 ``core_clk`` cycles and four
``cfg_clk`` cycles. The cfg reset needs four ``cfg_clk`` cycles by the same
count, and eight ``core_clk`` cycles so that the core half of the bridge sees
it.

Register-port traffic into the core domain crosses one four-phase bridge. Its
idle state is request low and acknowledge low, so either half can return to
idle alone without creating an edge that the other half takes as new. The core
half accepts a request only after it has seen the request low since its own
reset ended, so an access is never replayed. The three synchronisers (request,
acknowledge, and each reset into the other domain) are the only crossings.
Address, data and read data are held stable while the request or acknowledge
is high.

Clock gates
~~~~~~~~~~~

Most of the block's flops hold their value for most of a detection, and a flop
that sees the clock draws about 75 times the power of one behind a closed gate
(1.5 against 0.02 uW in the power check of release 1.0). The clock is therefore
gated by register group, with a ``kivu_clock_gate`` instance in the RTL for
every gate. Synthesis inserts none. Every gate has ``scan_en`` on its test
enable, so shift clocks every flop, and the domain's synchronised reset ORed
into its enable, so a reset reaches every flop behind it.

Five gates carry whole units: one for each lane (open while the engine is
busy, in reset or on a position write), one for the Newton unit and the peak
selector (busy or reset), one for the detection buffer path and one for the
core register file. The Newton unit's gate keeps that enable, because the
solve and its apply run after the last pass has drained. The gates below sit
inside those units, behind the unit's gate where it has one.

.. list-table::
   :header-rows: 1

   * - gate
     - register group
     - flops
     - enable (ORed with the reset)
     - open
     - enable slack at SS (ps)
   * - transport, ``c`` channel
     - first transport stage of ``c``
     - 128
     - lane sums valid, or the coarse pass's :math:`S_3` load
     - one cycle a pass, two after a coarse pass
     - 111
   * - transport, moments
     - first transport stage of :math:`m_1`, :math:`m_2` and the tag
     - 361
     - lane sums valid
     - one cycle a pass
     - 177
   * - transport, second stage
     - second transport stage
     - 489
     - first stage loaded in the cycle before
     - as the first stage, a cycle later
     - 172
   * - adder tree
     - group sums
     - 489
     - second stage loaded in the cycle before
     - a cycle later again
     - 205
   * - totals
     - totals, tag and magnitude
     - 266
     - adder tree loaded in the cycle before
     - a cycle later again
     - 171
   * - Newton step
     - shift, normalisation, products, divider data, step side band and angle choices
     - 1,783
     - a Newton total, and an eight-cycle count after it
     - nine cycles for each Newton update
     - 138
   * - insert
     - zoom result held for the component table
     - 64
     - zoom result valid
     - one cycle for each new component
     - 118
   * - Gram solver
     - matrix, vector, factors, multiplier, reciprocal and counters
     - 1,370
     - a Gram or correlate total, the solve start, or the solver not idle
     - each Gram and correlate total, and the solve
     - 110
   * - component ``n`` (four)
     - angle, amplitude and correction of component ``n``
     - 108 each
     - its own angle write or insert, the solver's result, the solve's apply, or the table clear
     - a few cycles a Newton round and a refit
     - 127
   * - class hold
     - class 0 totals and pass index of the peak selector
     - 64
     - coarse total
     - one cycle a coarse pass
     - 185
   * - power stage ``k`` (four)
     - stage ``k`` of the peak selector's power pipeline
     - 64, 50, 146, 48
     - stage ``k - 1`` valid (stage 0: an atom under combine, or a zoom total)
     - four cycles a coarse pass, one a zoom pass
     - 206
   * - result queue word ``i`` (16)
     - queue word and tag ``i``
     - 68 each
     - result push with the write pointer at ``i``
     - one cycle for each result word
     - 151
   * - position table (one a lane)
     - the lane's 64 positions
     - 512 each
     - position write
     - one cycle for each register-port write of a position
     - 187
   * - bank write data ``b`` (eight)
     - write data of residual bank ``b``
     - 46 each
     - a write or a load beat into bank ``b``
     - the writing passes and the detection load
     - 60

The flop counts and the worst enable slack of each kind of gate are those of
the routed layout of run gate-l2 (``make check-gates``, worst of the gates of
one kind). The unit gates there have 70 to 166 ps.

A pipeline stage that loads every cycle from the stage before it gets, as its
enable, the registered enable of that stage, so its value is at every cycle
the one that an ungated stage would hold. Stages whose data is only read under
a valid flag (the Newton step, the peak selector's power stages, the insert
hold) may hold older data while closed, and every valid flag stays on the
unit's clock, outside the inner gates, so that it always drains.

A group keeps its load multiplexer inside the gate where one gate serves
registers with different load conditions (the component table, the position
entries, the store's write data between a pass and the load). Groups whose
enable is deep keep the multiplexer and get no gate, because a gate is clocked
about 200 ps ahead of its flops at SS and its enable would then miss the
gate's setup. These are the sequencer's start-loaded registers and the peak
selector's best atom. Groups of fewer than 16 flops get no gate either.
Each enable is a register output or a few gates behind one, and the layout's
run record lists every gate's enable slack at SS.

One copy in reset
~~~~~~~~~~~~~~~~~

A copy in reset drives no valid beat and no occupied slot east, so it stops
both buses for the copies east of it. Its copy number resets to none, so after
the reset it takes no detection and fills no slot until the number is written
again, and it never takes a detection meant for another copy. After any reset
it waits for a ``det_in_first`` with its own number, so it never captures half
a detection. ``integration.rst`` asks for quiet buses around a reset of one
copy alone.

Modes
~~~~~

The modes are ``func`` and ``shift``. Scan has 16 chains: fifteen of
``core_clk`` flops and one of ``cfg_clk`` flops, and no chain mixes clocks.
Every clock gate has ``scan_en`` on its test enable (see Clock gates).

Floorplan
---------

.. code-block:: text

               north: register port, clocks, resets, scan
      +---------------------------------------------------+
      |              lane 0 logic  | banks 0 2 4 6 (two   |
      |                            | columns on the axis) |
      |----------------------------+----------------------|
      | det buffer | W port regs  Newton, peak, seq  result queue, E port regs |
      |   ===== detection bus and result chain, west to east =====           |
      |----------------------------+----------------------|
      |              lane 1 logic  | banks 1 3 5 7        |
      +---------------------------------------------------+
               south: no pins

Bank ``b`` belongs to lane ``b mod LANES``. The first half of the lanes sits
north of the middle band and the rest south (at two lanes, lane 0 north and
lane 1 south). Each row's banks stand in two columns back to back on the
vertical centre line, with their pins facing the lane logic on either side.

The outline is a rectangle 1.4 times as tall as wide. Its width is a multiple
of 1.728 um, which is 32 placement sites and 27 M7 pitches (nine groups of
three), so the M7 track pattern continues across abutted copies. The first
estimate is 126.144 um by 176.6 um, and the outline is fixed at RTL freeze for
62% utilisation of the routed layout.

The detection buffer sits next to the west port registers with its pins facing
the logic. Each lane holds its two residual banks on the side that faces the
centre. The Newton unit sits at the centre, where the lanes' sums meet, and the
result queue sits next to the east port registers. The east and west pins take
the same band of the middle of their edges, in the same order and on the same
layer. North pins use M5.

One M7 track in three (track index mod 3 equal to 2, counted from the die's
west edge) belongs to the SoC's bus over the array and carries no metal of
the macro. The macro's signals use M2 to M6 only, and every M7 track that the
macro owns carries a single-track supply strap (VDD on index mod 3 equal to
0, VSS on 1). Each reserved track therefore runs between two supply straps,
which keep the SoC's switching wires from coupling into the macro's signals.
With M7 signals beside the reserved tracks, a trial with the tracks filled
and the coupling doubled for a switching bus missed setup by 60 ps. M8 and M9
carry power only, and the supply pins are the M9 straps.

``core_clk`` enters at the middle of the north edge and runs to a root buffer
at the centre of the core, from which the tree spreads to the lanes, the
Newton unit and the gates of the SRAM clocks, which sit on the register tree
like any other gate. The tree is built of LVT buffers only. On the routed layout of
release 1.4 (run fold-l3, ``make check-clock``) the insertion delay at SS is
314.3 to 341.2 ps at the 15,854 ``core_clk`` sinks and the skew 26.9 ps,
across gated and free branches and out to the port strips, against 380 ps
and 60 ps. Release 1.0 (run class-l2), with five gates on its flops, had 270
to 284 ps and 14.7 ps; the branches behind the inner gates carry a second
gate and its buffer. SLVT cells are barred from every layout step but the
repair of the routed layout, so the SLVT share stays near what synthesis
gives (17.0% of the placed standard cells in run fold-l3, against 25%).


Port registers
~~~~~~~~~~~~~~

Every bus bit is registered next to its pin. The flow finds each bit's flop
from its port net, through buffers and inverters (an ASAP7 flop drives only
QN, so every east output leaves its flop through an inverter), and fixes it
before global placement in a strip along its edge, in pin order
(``flow/port_strips.tcl``). The strip's size follows from the pins and the
flops:

* The 201 pins of a side stand four M4 tracks (0.192 um) apart in the band
  y = 84.8 to 123.2 um, which spans 142 rows of 0.27 um. A row takes 1.4
  bits on average, so each strip holds two columns, 143 flops next to the
  edge and 58 beside them.
* A scan flop is 1.35 um wide (``SDFHx1``) and 1.674 um at x4. Flops in a
  row keep 0.4 um apart, so repair can upsize one in place.
* West flops start 3.0 um inside the core edge, at x = 5.18 um on the site grid. The 2.9 um of
  each row between the end cap and the flops hold about 13 ``HB1xp67``
  widths, for the input buffers and hold buffers of 1.4 bits, which stand
  between pin and flop. The rows west of the detection buffer's halo are
  14.85 um wide, so the strip leaves them mostly to the logic.
* East flops end 1.5 um inside the core edge, room for the inverter and the
  port buffer of 1.4 bits (about 0.8 um).
* Pin centres lie at x = 0.096 and 148.512 um. The column next to the edge
  then has its origins 5.1 um (west) and 4.9 um (east) from the pins, and
  the other column 6.9 and 6.7 um, plus at most a row in y. The rule is
  10 um from pin centre to flop origin, and the routed layout of run
  ``fold-l3`` has 4.9 to 7.1 um (``make check-layout``).

Every bus output is driven by a ``BUFx4_ASAP7_75t_L`` port buffer, which
repair leaves alone (``flow/port_buffers.tcl``). That is the cell the block's
constraints assume drives each bus input, so an abutted neighbour's inputs
see the driver they were closed against. Each bus input pin, in turn, loads
at most the 4 fF that the constraints put on each bus output, because its
input buffer stands within a few microns of the pin.

The strips lengthen two kinds of path. The detection feed-through (west flop
to east flop in one cycle) now crosses the whole 148.6 um width, over the
detection buffer on M6, and the result chain's passing word runs from the
west strip to the east flop's multiplexer beside the result queue. A
buffered 150 um wire costs about 60 to 80 ps at SS, well inside the 694 ps
period less clock to output and setup, so the RTL and both buses' latency of
2 cycles stay as they were. On run ``fold-l3`` sign-off's worst setup at SS
to an east output is 145.1 ps, and two abutted copies keep 221.8 ps of
boundary setup at the 15 ps skew limit (``make pair-timing``). The west
inputs' hold cells share the input's 347 ps budget.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps every 2.7 um, the M7 straps
on every track that the macro owns, and M8 and M9 straps every 12.1 um. Each
SRAM also has M5 straps every 1.08 um over its M4 rails, because a
``fakeram_32x46`` is only 6.08 um wide. On the routed layout of release 1.4
(run fold-l3) sign-off reads a static drop of 0.38% on VDD and 0.40% on VSS
(release 1.2, run strip-l2: 0.46% and 0.35%). The static IR drop limit is 2%
per rail, shared with the SoC: the macro takes 1% from its M9 pins.
The SRAM views are typical-only, so the sign-off power adds 2.0 mW per
``fakeram_256x64`` and 0.5 mW per ``fakeram_32x46`` to what their Liberty
gives. Every IR figure of this design is therefore a pessimistic estimate.

Power target
~~~~~~~~~~~~

Release 1.1 targets at most 68 mW for one copy on the bench's sustained
workload (six four-target detections back to back) at TT and 1.44 GHz, as
sign-off's power check measures it, with the SRAMs' assumed power included.
Release 1.0 drew 76.6 mW there. The clock gates of release 1.1 (see Clock
gates) bring the routed layout of run gate-l2 to 59.5 mW: flops 18.0 mW
(30.5 in release 1.0), clock tree and gates 6.2 mW (10.7), other logic
18.6 mW, SRAMs 16.7 mW and leakage 1.5 mW. Release 1.2 (run strip-l2), with
its port buffers and the repair of the routed layout, draws 60.3 mW, and
release 1.4 (run fold-l3) 60.66 mW. The
project's sign-off configuration holds the target as a goal on
``power_mw``.

Release 1.3: statistics cleared by their read
---------------------------------------------

Release 1.3 clears ``DROP_COUNT`` and ``NEWTON_MAX`` when they are read, so
that firmware can take one figure per radar frame without resetting the core.
``interface.rst`` gives the register behaviour and every outcome where a read
meets a drop or the end of a Newton update. ID's version field becomes
0x0002. Nothing else changes, and no flop is added.

RTL change
~~~~~~~~~~

The core half of the bridge decodes two read strobes from its access
registers: state ``EXECUTE``, no write, and index 0x44 (``DROP_COUNT``) or
0x45 (``NEWTON_MAX``). ``EXECUTE`` is the cycle in which the answer register
samples the value, so the clear falls in that same cycle.

* ``drop_count`` sits on the bridge's gated clock, whose enable is already
  high in every state but ``IDLE``. On its strobe it loads the drop of that
  cycle (0 or 1) instead of counting.
* ``newton_max`` sits in the sequencer on ``core_clk``. The strobe
  (``newton_max_clear``) is a new port of the bridge, the engine and the
  sequencer. On the strobe the register loads ``newton_cycles`` if an update
  ends in that cycle and zero otherwise.
* The register port's ``VERSION`` constant becomes 0x0002, which changes
  bits 17 and 16 of its answer register when ``ID`` is read.

Release 1.3 made this change as an ECO on release 1.2's routed layout: a
patch on a copy of the RTL (``eco/rtl.patch``) and a layout patch of 61 cells
that moved none (``eco/patch.tcl``, run ``eco-l1``, commit ``b9de660``). The
patch gated the two select nets shared by all 16 ``newton_max`` D drivers
instead of each D net, because a gate behind the compare cost up to 15 ps of
setup. Release 1.4 has the change in ``rtl/`` and lays the design out anew
from synthesis, where the RTL's own structure stands. ``runs/eco-l1.rst``
has the record of the ECO.
