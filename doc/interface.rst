Kivu-DOA interface
==================

Kivu-DOA is one flat macro, ``kivu_doa``. Detections enter on the west edge and
leave unchanged on the east edge, and the result chain runs the same way. The
register port, the clocks, the resets and the scan ports are on the north edge.
Nothing is on the south edge. Every port bit is registered next to its pin.
On the west and east buses no register's origin lies more than 10 um from
its pin's centre (``make check-layout``), and every bus output leaves its
register through an inverter and a ``BUFx4_ASAP7_75t_L`` port buffer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 8 47

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - solver clock, 1.44 GHz (694.444 ps)
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register-port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core-domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low
   * - ``det_in_data``
     - in
     - 128
     - core
     - west
     - one beat of a detection (four samples)
   * - ``det_in_valid``
     - in
     - 1
     - core
     - west
     - beat valid
   * - ``det_in_first``
     - in
     - 1
     - core
     - west
     - beat 0 of a detection
   * - ``det_in_tag``
     - in
     - 2
     - core
     - west
     - copy number that takes the detection
   * - ``det_out_*``
     - out
     - as above
     - core
     - east
     - the west bus, registered, two cycles later
   * - ``res_in_data``
     - in
     - 64
     - core
     - west
     - result word in this slot
   * - ``res_in_valid``
     - in
     - 1
     - core
     - west
     - slot occupied
   * - ``res_in_tag``
     - in
     - 4
     - core
     - west
     - producing copy and word kind
   * - ``res_out_*``
     - out
     - as above
     - core
     - east
     - the chain, two cycles later, with free slots filled
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - north
     - access request (four-phase)
   * - ``cfg_we``
     - in
     - 1
     - cfg
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - north
     - byte address, bits 1 and 0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - north
     - access complete (four-phase)
   * - ``cfg_err``
     - out
     - 1
     - cfg
     - north
     - the access failed, valid while ``cfg_ack`` is high
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - north
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - scan chain inputs, chain 15 is the ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - scan chain outputs

``scan_en`` is held low in functional operation. It is the one input without a
port register, because it drives the test enables of the clock gates and the
scan flops directly. The scan chains are stitched after synthesis, so in the
RTL ``scan_out`` is tied low and ``scan_in`` is not read.

Detection bus
-------------

A detection is 128 complex samples, sent as 32 beats of 128 bits. Beat ``b``
carries samples ``4b`` to ``4b+3``. Sample ``j`` of a beat occupies bits
``32j+31`` down to ``32j``, with I in the low half and Q in the high half, both
signed 16-bit.

.. list-table::
   :header-rows: 1

   * - field
     - rule
   * - ``det_in_first``
     - high with ``det_in_valid`` on beat 0 only
   * - ``det_in_tag``
     - the copy number, the same on every beat of the detection
   * - beats
     - 32 valid beats make a detection; idle cycles may come between beats

A copy captures a detection when ``det_in_first`` arrives with a tag equal to
its own copy number and the copy number is enabled (``CTRL.copy_en``). It then
takes the following 31 valid beats with that tag. Every beat, taken or not,
leaves on ``det_out_*`` two cycles after it entered, unchanged.

A detection is dropped whole, and ``DROP_COUNT`` counts it, in two cases:

* its first beat carries the copy's own number while ``copy_en`` is set, and
  all eight slots of the detection buffer are occupied. With the buffer full,
  a ``det_in_first`` of another copy, or of this copy while ``copy_en`` is
  clear, is ignored and not counted;
* another ``det_in_first`` arrives before its 32nd beat, whatever its tag. The
  new detection is captured if its tag matches.

A valid beat without ``det_in_first`` whose tag is not the one being captured
is passed east and ignored. It neither counts towards the 32 beats nor ends
the capture. A detection still being captured is not yet in the buffer, so
``STATUS`` does not count it and it does not set ``busy``.

After any reset a copy waits for the next ``det_in_first`` that carries its
number before it captures, so a detection already under way on the bus is
never taken partly. The core reset also clears ``CTRL``, and nothing is
captured until ``CTRL`` is written again. The cfg reset leaves the detection
bus alone, and beats that arrive during it are captured as usual.

The detection buffer has a single port. A captured beat is written in the
cycle after it arrives, and that write wins over the solver's read of the
detection it is loading. Each beat that arrives during a load therefore holds
the load back by one cycle, and ``DET_CYCLES`` of the loading detection grows
by the same amount. For example, a detection sent back to back behind
another adds 32 cycles to the count of the first.

Result chain
------------

The chain carries one slot per ``core_clk`` cycle. ``res_in_valid`` high marks
an occupied slot. A copy passes occupied slots on unchanged, two cycles later,
and fills a free slot with its next queued result word. An occupied slot
always goes first, and a queued word waits for the next free slot however
long that takes. Each word carries the copy number that was in ``CTRL`` when
its detection started to load. The words of one copy's result leave in order.
Words of other copies may come between them.

.. list-table:: Result tag
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - producing copy number
   * - 2
     - kind: 0 header, 1 target
   * - 3
     - last word of this detection's result

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - detection sequence number, counted from 0 after a core reset
   * - 18:16
     - number of targets that follow (0 to 4)
   * - 63:19
     - zero

.. list-table:: Target word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - spatial frequency ``w``, signed, :math:`2^{15}` stands for pi
   * - 38:16
     - amplitude I, signed 23-bit
   * - 61:39
     - amplitude Q, signed 23-bit
   * - 63:62
     - target index, in the order found

Each detection gives a header and then its targets. A detection with no target
gives the header alone, with tag bit 3 set.

The result queue holds 16 words. The solver queues a finished detection's
words only while at least five words are free, which is room for the longest
result, so at most twelve header-only results can wait in the queue. Until
there is room the solver holds the finished detection with ``STATUS.busy``
set and does not start the next one, so no result is lost. The detection
buffer keeps taking detections meanwhile and drops one only when all eight
slots are full. ``DET_COUNT`` and ``DET_CYCLES`` count a detection when its
last word enters the queue, not when it leaves on the chain, and
``DET_CYCLES`` includes the wait.

Register port
-------------

The register port is a four-phase request/acknowledge interface in the
``cfg_clk`` domain. The master drives ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and raises ``cfg_req``. They must stay stable until ``cfg_ack``
rises. ``cfg_rdata`` and ``cfg_err`` are valid while ``cfg_ack`` is high. The
master then lowers ``cfg_req``, and the port lowers ``cfg_ack`` after it. A
new request may start once ``cfg_ack`` is low.

Registers in the ``cfg_clk`` domain answer in a few ``cfg_clk`` cycles.
Registers in the core domain are reached over a four-phase bridge into
``core_clk`` and answer in about six ``cfg_clk`` cycles.

.. list-table:: Register map (byte addresses)
   :header-rows: 1
   :widths: 10 14 8 6 62

   * - address
     - name
     - access
     - domain
     - contents
   * - 0x0000
     - ``ID``
     - R
     - cfg
     - bits 7:0 ``LANES``, bits 31:16 version 0x0002
   * - 0x0004
     - ``SCRATCH``
     - RW
     - cfg
     - 32 bits, no function; reset 0
   * - 0x0008
     - ``PORT_STATUS``
     - R
     - cfg
     - bit 0 core ready (the core is out of reset and the bridge is idle)
   * - 0x0100
     - ``CTRL``
     - RW
     - core
     - bits 1:0 copy number, bit 2 ``copy_en``, bits 9:8 target limit
       minus one; reset value 0x0300 (no copy number, four targets)
   * - 0x0104
     - ``THRESH``
     - RW
     - core
     - stop threshold, compared with the best coarse power divided by
       :math:`2^{16}`; reset 0
   * - 0x0108
     - ``STATUS``
     - R
     - core
     - bits 3:0 detections in the buffer (the one being loaded included),
       bit 4 busy (a detection is being solved, or the solver has not yet
       drained after it, see below), bits 10:8 results queued (in
       detections, 7 stands for 7 or more, and a result counts until its
       last word has left)
   * - 0x010C
     - ``DET_COUNT``
     - R
     - core
     - detections finished since reset, wraps
   * - 0x0110
     - ``DROP_COUNT``
     - RC
     - core
     - detections dropped since the last read or reset, wraps; a read
       clears it
   * - 0x0114
     - ``NEWTON_MAX``
     - RC
     - core
     - longest Newton update since the last read or reset, in ``core_clk``
       cycles, from the first residual read to the new angle in place, in
       bits 15:0; a read clears it
   * - 0x0118
     - ``DET_CYCLES``
     - R
     - core
     - cycles of the last detection, from the start of its load to its
       last result word queued
   * - 0x0200 to 0x03FC
     - ``POS[e]``
     - RW
     - core
     - element position ``p_e`` of element ``e = (address - 0x200) / 4``,
       bits 7:0; reset 0

Bits that the map does not list read 0, and writing them has no effect.

An access completes with ``cfg_err`` high, and changes nothing, when:

* the address is not in the map, or a write goes to a read-only register;
* it reaches a core register while the core domain is in reset or not yet
  ready after it, or the core reset arrives before the core side has
  answered it;
* it writes ``POS`` while ``STATUS.busy`` is set.

A read that fails returns zero, and so does every write. The core side's
answer (read data and error) is held in registers outside the core reset,
which change only when a new access is taken. An access that the core side
has answered before its reset therefore completes either with that answer
and ``cfg_err`` low, or with ``cfg_err`` high if the acknowledge was lost to
the reset before the cfg side saw it, never with changed data. Accesses are served
one at a time in the order the master issues them, so two accesses to one
register never meet.

A write is in force in the core before its ``cfg_ack`` rises. A read returns
the value the register held in one ``core_clk`` cycle between the request and
the acknowledge, never a mix of two values. Two reads are two separate
samples, so a ``DET_CYCLES`` read after ``DET_COUNT`` may already belong to a
later detection. ``STATUS.busy`` stays set until the last result word of a
detection is queued, so once a read shows it clear, every later read of
``DET_COUNT``, ``DET_CYCLES`` and ``NEWTON_MAX`` includes that detection.
Busy also stays set until the lanes and the Newton unit have drained, which
takes 31 ``core_clk`` cycles from the last group of the detection's last pass,
so it can stay set after the last result word is queued. It clears at most 20
cycles after that word at two to four lanes, 12 at five lanes and 9 at six.
The longest wait follows a two-target detection whose last pass is a rebuild.
At five and six lanes the write queues of that pass drain for 8 and 11 more
cycles before the result is queued, which shortens the wait. A ``POS`` write
in this window completes with ``cfg_err`` even though ``DET_COUNT`` may
already count the detection. If another detection is waiting in the buffer,
its load starts at once and busy does not clear in between.

Clear on read
~~~~~~~~~~~~~

``DROP_COUNT`` and ``NEWTON_MAX`` (access RC) are cleared by their own read,
so that software can take one figure per radar frame without a reset. The
core half samples the answer of a core register read in one ``core_clk``
cycle, and in that same cycle it sets the register to zero. The value
returned is the register's value before that cycle. Both registers stay
read-only. A write to either completes with ``cfg_err`` and changes nothing,
and clears nothing.

An event that comes in the sampling cycle is never lost:

* A drop in the sampling cycle is not in the value returned. It is counted
  after the clear, so the register then reads 1. A drop one cycle earlier is
  in the value returned, and a drop one cycle later is counted after the
  clear.
* A Newton update that ends in the sampling cycle leaves its own length in
  ``NEWTON_MAX``, whatever the value returned was. One that ends a cycle
  earlier is in the value returned (as the larger of the two) and one that
  ends a cycle later is the first length after the clear.
* A read that completes with ``cfg_err`` clears nothing. That is a read while
  the core is in reset or not ready, and one that the core reset overtakes
  before the core half has answered it.
* ``cfg_rst_n`` can abandon a read after the core half has answered it. The
  register has then been cleared and the value is lost. Firmware that resets
  the cfg domain should treat the next read as the start of a new interval.
* ``core_rst_n`` clears both registers as before. A read in the first cycles
  after the core reset completes with ``cfg_err`` until ``PORT_STATUS`` bit 0
  is set, and clears nothing.

``DET_COUNT`` is not cleared by its read, since its low 16 bits number the
result headers, and ``STATUS``, ``DET_CYCLES`` and every other register
behave as before.

Version 0x0001 (release 1.2 and earlier) had no clear on read. Its
``DROP_COUNT`` and ``NEWTON_MAX`` counted from the last core reset, and reads
left them unchanged. Software tells the two apart from the version field of
``ID``. Nothing else in the register map, the buses or the resets differs.

``THRESH`` and the target limit are taken when a detection starts to load, so
a write during a detection applies from the next one to load, including one
already waiting in the buffer. For a detection that starts to load while the
write is in flight either value may apply. A write to ``CTRL`` changes the
copy number at once, and a ``det_in_first`` that arrives after ``cfg_ack``
rises is compared with the new value. One that arrives while the write is in
flight may meet either value. A detection already being captured completes,
even when the write clears ``copy_en``. Detections already in the buffer are
kept and solved, and each carries the copy number that is in ``CTRL`` when it
starts to load, so a new copy number also applies to detections captured
under the old one.

``POS`` can be read at any time, also while ``STATUS.busy`` is set. The solver
reads the position table only after a detection has loaded, so a ``POS``
write that completes without ``cfg_err`` applies to every detection solved
after it.

Resets
------

Each reset is asynchronous at the pin, passes through a two-flop synchroniser
into its own domain, and resets every flop behind it synchronously. Each reset
is also synchronised into the other domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 4 ``cfg_clk`` cycles
     - clears the solver, the buffers, the result queue and every core
       register; ``det_out_valid`` and ``res_out_valid`` are low while it is
       held; core accesses complete with ``cfg_err``; the cfg registers keep
       their values and answer as usual, with ``PORT_STATUS`` reading 0
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles and 8 ``core_clk`` cycles
     - clears the cfg registers and both halves of the bridge; the core keeps
       capturing and solving, results keep leaving, and the core registers
       keep their values; an access in flight is abandoned and never applied
       twice

The bridge's idle state is request low and acknowledge low. After either reset
the core side accepts a new request only after it has seen the request low.

An access in flight when ``cfg_rst_n`` falls gets no acknowledge once the
reset has passed its synchroniser, which is at the third ``cfg_clk`` edge
after the pin falls. Until that edge ``cfg_ack`` can still rise for the
access, and the master must ignore it while it holds the reset. The master
must lower ``cfg_req``. A write abandoned this way may or may not have taken
effect in the core (it is never applied twice), so the master writes the
register again after the reset. After the reset the port takes a request only
once it has seen ``cfg_req`` low. It samples ``cfg_req`` while the reset is
still held, so a request raised in the first cycle after the reset is served.

Since the pins pass through the synchronisers, ``det_out_valid`` and
``res_out_valid`` go low at the third ``core_clk`` edge after ``core_rst_n``
falls, and can be high again from the third edge after it rises. Core
accesses complete with ``cfg_err`` until ``PORT_STATUS`` bit 0 is set again.

Concurrent events
-----------------

The table collects every case in which two events meet on one register,
buffer or bus, with the outcome stated in the sections above.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - event
     - outcome
   * - two register accesses
     - served one at a time in the order issued
   * - read of a register while its value changes
     - the value of one clock cycle within the access
   * - ``POS`` read while ``STATUS.busy`` is set
     - served as usual
   * - ``POS`` write while ``STATUS.busy`` is set
     - completes with ``cfg_err`` and changes nothing
   * - ``POS`` write that completes without ``cfg_err``
     - applies to every detection solved after it
   * - ``THRESH`` or target limit written while a detection is solved
     - applies from the next detection to load, queued ones included
   * - copy number written during a capture
     - the capture completes, and the next ``det_in_first`` is compared with
       the new number
   * - ``copy_en`` cleared during a capture or with detections queued
     - the capture completes, queued detections are solved, and no new
       detection is captured
   * - copy number written with detections queued
     - each queued detection carries the number in ``CTRL`` when it starts
       to load
   * - ``det_in_first`` of any tag during a capture
     - the capture is dropped and counted, and the new detection is captured
       if its tag matches
   * - beat of another tag without ``det_in_first`` during a capture
     - passed east and ignored
   * - ``det_in_first`` with eight detections queued
     - dropped whole and counted if it carries the copy's own number with
       ``copy_en`` set, otherwise ignored and not counted
   * - beat arriving while a detection loads
     - the beat is written first and the load waits one cycle
   * - occupied ``res_in`` slot while a result word is queued
     - the slot passes unchanged and the word waits for a free slot
   * - detection finishing with fewer than five queue words free
     - the solver waits with ``busy`` set, and nothing is lost
   * - ``STATUS`` read as a detection finishes
     - once ``busy`` reads clear, later counter reads include the detection
   * - drop in the ``core_clk`` cycle in which a ``DROP_COUNT`` read is
       sampled
     - not in the value returned, and counted after the clear (the register
       reads 1)
   * - Newton update ending in the cycle in which a ``NEWTON_MAX`` read is
       sampled
     - its length is left in ``NEWTON_MAX`` after the clear
   * - ``DROP_COUNT`` or ``NEWTON_MAX`` read that completes with ``cfg_err``
     - clears nothing
   * - ``DROP_COUNT`` or ``NEWTON_MAX`` read abandoned by ``cfg_rst_n`` after
       the core half answered it
     - the register is cleared and the value is lost
   * - beat or slot while ``core_rst_n`` is low
     - nothing is captured, and nothing leaves east while the valid outputs
       are held low (see ``integration.rst`` for a reset of one copy alone)
   * - beat or slot while ``cfg_rst_n`` is low
     - captured, solved and passed on as usual
   * - access while ``core_rst_n`` is low
     - cfg registers answer and ``PORT_STATUS`` reads 0, while core registers
       complete with ``cfg_err``
   * - access in flight when ``core_rst_n`` falls
     - completes with its answer, or with ``cfg_err`` and no change
   * - access in flight when ``cfg_rst_n`` falls
     - abandoned with no ``cfg_ack`` after the third ``cfg_clk`` edge, and a
       write is applied once or not at all

Integration
-----------

Four copies abut west to east, and each needs its own copy number in
``CTRL``. ``integration.rst`` covers placement, pins, power, clocks, scan and
the timing views. It also holds the two rules that bind the SoC at this
interface, the clock skew allowed between neighbouring copies and the quiet
buses around a reset of one copy alone.
