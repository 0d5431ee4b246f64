Release 1.3 unit tests
======================

Release 1.3 clears ``DROP_COUNT`` and ``NEWTON_MAX`` when they are read. The
core half of the bridge samples the answer of a core register read in one
``core_clk`` cycle (its EXECUTE state), and in that cycle it clears
``DROP_COUNT`` itself and pulses ``newton_max_clear`` to the sequencer, which
holds ``NEWTON_MAX``. These tests check that cycle and the events that meet it
against the "Clear on read" and "Concurrent events" sections of
``doc/interface.rst``. They run in Verilator on the patched copy in
``build/eco/rtl``, which ``make eco-rtl`` makes from ``eco/rtl.patch``.

Running
-------

``make test-eco-units`` makes the patched copy and runs ``tests/eco/run.sh``.
The script builds into ``build/eco_test`` with three threads (``JOBS`` sets
another number), runs each testbench at two seeds from a random start state,
then runs the two bad inputs. Each run prints its result line, and a failed case
is printed as ``FAIL <bench> seed <seed>: <case>``. The script ends with
``PASS eco`` or ``FAIL eco`` and the counts. A missing tool, a missing patched
copy, a failed build or a run that ends without its result line is a failure.
The whole script takes about 80 seconds.

Bridge test
-----------

``tb_clear_bridge.sv`` connects ``kivu_reg_port``, ``kivu_bridge_core`` and
the reset synchronisers as in ``tests/periphery/tb_bridge.sv``, with the
``drop`` input and ``newton_max`` driven by the testbench. ``cfg_clk`` starts
at an even offset (``+cfg_phase``) against a ``core_clk`` whose edges fall on
odd picoseconds, so no two edges meet and the synchroniser latency is the same
for every access.

The sampling cycle is found at the ports. It is the ``core_clk`` cycle that
ends with the edge at which ``bridge_ack`` rises, and the first read measures
it in edges after ``bridge_req`` rises (4 in these runs). A monitor checks for
every acknowledge that the core half was in its EXECUTE state in that cycle, by
a hierarchical probe, and that ``newton_max_clear`` was high in it exactly for
``NEWTON_MAX`` reads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected
   * - ID version
     - ``ID`` reads version 0x0002
   * - drop in the sampling cycle
     - not in the value returned, ``DROP_COUNT`` then reads 1
   * - drop one cycle before / after
     - in the value returned / counted after the clear
   * - drops in five cycles around it
     - the two before are returned, the three from the sampling cycle on are left
   * - counts from zero after each read
     - each read returns the drops since the previous one
   * - writes refused
     - ``cfg_err``, no ``newton_max_clear``, ``DROP_COUNT`` unchanged
   * - reads of other registers
     - ``DET_COUNT``, ``STATUS``, ``DET_CYCLES``, ``CTRL``, ``THRESH``,
       ``POS``, ``ID`` and ``SCRATCH`` clear nothing
   * - ``newton_max_clear`` on ``NEWTON_MAX`` reads
     - one pulse per read, in its sampling cycle
   * - reads refused in a core reset
     - ``cfg_err``, no pulse
   * - read refused after a core reset
     - the release of ``core_rst_n`` is swept across a read, with a drop in
       every other cycle; a refused read leaves every drop in the register,
       and an answered read plus the next one add up to the drops
   * - read abandoned after the answer
     - ``cfg_rst_n`` falls as ``bridge_ack`` rises; the register is cleared
       (``DROP_COUNT``) or the pulse was sent (``NEWTON_MAX``)
   * - cfg reset at every cycle of a read
     - the register is cleared exactly when the core half sampled the read

Sequencer test
--------------

``tb_clear_sequencer.sv`` drives ``kivu_sequencer`` alone, since
``angle_done`` is one of its ports and the testbench can then end a Newton
update in any chosen cycle. The testbench plays the detection buffer, the peak
selector, the Newton unit and the solver at the ports, so each update ends in
a real Newton wait reached through the load, coarse, zoom and Newton passes,
and the sequencer's own assertions stay on. Two detections with a target limit
of two give 18 updates. An update of length L ends L + ``LANE_READ_STAGE``
cycles after its first group is issued. A model of ``NEWTON_MAX`` taken from
the interface text is compared with the register in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - update and clear
     - value returned
     - ``NEWTON_MAX`` afterwards
   * - update ends in the sampling cycle
     - the max before it
     - the update's own length, shorter or longer
   * - update ends one cycle before
     - the larger of the max and the update
     - 0
   * - update ends one cycle after
     - the max before it
     - the update's length
   * - clear five cycles before or after
     - as one cycle before or after
     - as one cycle before or after
   * - clear with no update near it
     - the max
     - 0

Three updates with no clear check that the longest one is kept, and a core
reset at the end must leave ``NEWTON_MAX`` at 0.

Bad inputs
----------

Both testbenches are also built on the release 1.2 RTL in ``rtl/`` with
``RELEASE_1_2`` defined, which ties ``newton_max_clear`` off because that RTL
has no such port. They must run to the end and fail, the bridge test with the
case "drop in the sampling cycle" and the sequencer test with "update ends in
the sampling cycle". Each counts as passed only when it fails that way.

The planted fault ``tests/faults/eco_clear_wins.patch`` makes the clear win
over a drop in the sampling cycle. With it applied, ``make test-eco-units``
prints ``FAIL bridge seed 1: drop in the sampling cycle``.

Patched bench on bad inputs
---------------------------

``make test-eco-bench-bad`` runs ``tests/eco/bench_bad.sh``, which builds the
patched bench (``build/eco/tb``) twice, side by side, and runs its ``clear``
run on each build:

``released``
   release 1.2's RTL in ``rtl/``, with version 0x0001 and no clear on read.
``no_clear``
   the patched copy with both read strobes of ``kivu_bridge_core`` tied to 0,
   so that ``ID`` reads 0x0002 and nothing is cleared. The script stops with
   an error unless each of the two ``assign`` lines is found exactly once and
   rewritten.

Each variant counts as caught only when its bench builds and the run ends in a
``BENCH FAIL`` line; a build failure, a run that passes or a run that ends
without that line fails the check. The script prints what each run failed on
and ends with ``BENCH BAD INPUTS: 2 of 2 caught``. It takes about an hour with
three build threads a variant, so it runs by hand and not in CI.

A third variant, ``patched`` (``tests/eco/bench_bad.sh patched``), is the
patched copy as it is: the good input, on which the script must print
``ERROR patched: the clear run passed on a bad input`` and exit 1.

Run on commit ``b9de660`` with this script (Verilator, three build threads a
variant, beside a sign-off run): the two bad inputs were caught in 3,461 s,

.. code-block:: text

   caught released: BENCH FAIL: ID reads 00010002 (at 79113, core cycle 114)
   caught no_clear: BENCH FAIL: NEWTON_MAX read again reads 00000056, expected 00000000 (at 6115113, core cycle 8811)
   BENCH BAD INPUTS: 2 of 2 caught

and the good input failed the script, as it must, in 4,051 s:

.. code-block:: text

   ERROR patched: the clear run passed on a bad input
   BENCH BAD INPUTS: 1 of 1 not caught
