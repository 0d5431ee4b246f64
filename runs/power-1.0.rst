Power of release 1.0
====================

Release 1.0 (commit ``fbb83df``) draws 76.62 mW in the sign-off power check,
on the bench's sustained workload (``+test=workload``, six four-target
detections back to back) at TT and 1.44 GHz. This record splits that figure by
unit and by register group, and measures how often each large register group
takes a new value on the same workload, so that the clock gates of the next
release can be judged by what they save.

Nothing was laid out or signed off again. The power figures are read from the
sign-off output of run ``class-l2`` (RTL and flow at ``d2ea044``, 28 checks
passed), whose routed DEF (SHA-256 ``95f99c714a31ade9``) is the one of release
1.0. That output was linked as ``build/signoff/kivu_doa`` from the release
checkout. The load share comes from an RTL simulation of the RTL, testbench and cases
of ``fbb83df``. The probe names release 1.0's registers, several of which were
renamed or split by the clock gates of release 1.1, so ``make load-share``
runs only in a checkout of ``fbb83df`` with ``tests/power`` added.

The sign-off power check
------------------------

Sign-off measures power with the activity of a simulation of the routed
netlist on the workload run (47,008 ns, 67,734 ``core_clk`` cycles) and the TT
parasitics. Its report (``report.json``) gives:

.. code-block:: text

   "text": "76.62 mW on the run test=workload, mode func, corner TT"
   "power_mw": 76.61986672715365,
   "clock_power_mw": 10.67280574460483,
   "sequential_power_mw": 30.53915008085717,
   "combinational_power_mw": 18.693771774865272,
   "macro_power_mw": 16.714139126823287,
   "leakage_power_mw": 1.497894576411733,
   "activity comes from a run without cell delays, so glitch power is left out"

The SRAM figure holds 8.000 mW of estimate (``power.macro_mw`` in
``signoff/kivu_doa.limits.toml``, 2.0 mW for each ``fakeram_256x64`` and
0.5 mW for each ``fakeram_32x46``) on top of what their Liberty states.

Power by unit
-------------

``scripts/power_groups.py`` reads ``instances.tsv`` (the power of every
instance) and ``activity.tcl`` of the sign-off run. It sorts cells by class
(flops are the ``DFF`` and ``SDF`` cells, clock gates the ``ICG`` cells) and by
the unit in their name. The clock tree is the ``clkbuf_*`` and
``core_clk_trunk*`` buffers. Other combinational logic is what the layout flow
placed at the top (repair, hold and port buffers, ties) and the engine's own
glue. The lanes row counts both lanes, and the Newton unit's row leaves out
its solver, reciprocal and divider. The script fails unless its parts meet the
report's split to 0.0005 mW, which they do. The power tables of this record
were written by ``make power-tables`` into ``runs/power-1.0-power.rst``, whose
first line holds the whole command:

.. include:: power-1.0-power.rst
   :start-after: .. table split
   :end-before: .. table units

.. include:: power-1.0-power.rst
   :start-after: .. table units
   :end-before: .. table groups

Flops draw 30.5 mW, 40% of the block, and the lanes 38%. The lanes and the
Newton unit with its solver, reciprocal and divider hold 12,133 of the 16,003
flops.

Register groups
---------------

A register group is a unit's register with every index stripped, so the two
lanes' copies count as one group. The largest 40 of 357, from
``make power-tables``:

.. include:: power-1.0-power.rst
   :start-after: .. table groups
   :end-before: .. table gates

The two largest groups are storage that changes a few times a detection, the
result queue and the position tables, at 1.67 and 1.55 uW per flop. The
lanes' pipeline registers draw about 2 to 6 uW per flop, because they take new
data in most cycles.

Clock gates
-----------

The 15 gates of release 1.0, with the duty of their enable and the toggle
rate of their gated clock from ``activity.tcl`` (``make power-tables``):

.. include:: power-1.0-power.rst
   :start-after: .. table gates
   :end-before: .. table quiet

The lane and Newton gates are open for about 90% of the run and closed while
the engine is idle. The gates and their enable logic draw 22 uW together.

Load share
----------

``tests/power/load_share.sh`` (``make load-share``) builds the testbench as
``tests/tb/run.sh`` does, with ``tests/power/load_probe.sv`` bound into it,
and runs the workload with the same plusargs, seed and random start state.
The probe samples each group on the falling edge of ``core_clk`` and counts the
cycles in which any bit differs from the cycle before. Its flop count is the
sum of the RTL registers' ``$bits``, which can exceed the netlist's where
synthesis dropped constant bits. The Newton groups leave out the valid flags,
except the solver's, which counts every register. The sequencer's five
largest registers are ``res_word``, ``pass_x_in``, ``pass_x_out`` and four of
32 bits that tie for fourth place, so seven are listed. The run ended
BENCH PASS, and ``make load-share`` wrote the tables into
``runs/power-1.0-load.rst``:

.. include:: power-1.0-load.rst

The two runs agree on the workload. The RTL run has 67,733 cycles against
sign-off's 67,734, and its Newton and lane gates are open in 89.56% and 89.75%
of the cycles, where sign-off's enable duties are 0.8956 and 0.8975, although
the seeds differ (sign-off's run uses ``+verilator+seed+1`` and no random
start state).

What this means
---------------

Of the groups counted, only the Newton step path (12.7%), the store's
``bank_addr`` (75%) and the sequencer's ``det_timer`` (89%) change in more than
10% of the cycles. Every other group holds its value for at least 92.5% of the
run and still sees the clock whenever its unit's gate is open.

We took the clock-only power of a flop from the groups that change in under 1%
of the cycles. For every netlist group whose bits all belong to such groups,
its power per flop was divided by the enable duty of the gate in front of it,
which gives the power of a flop clocked in every cycle. The median is 1.67 uW
(1.59 to 1.82 uW over 19 groups, from ``make power-tables``). Behind a closed
gate a flop draws about 0.02 uW, as the detection buffer shows (286 flops,
0.005 mW, gate open 0.66% of the run).

.. include:: power-1.0-power.rst
   :start-after: .. table quiet
   :end-before: .. table gating

For each group under 10%, the clock-only power is its flops times 1.67 uW
times the share of cycles in which its clock runs now. The saving is what a
gate opening only in the cycles of change would leave out, its flops times
1.67 uW times the open share less the change share (``make power-tables``,
with the load share above):

.. include:: power-1.0-power.rst
   :start-after: .. table gating

These groups hold 6,831 flops and about 10.5 mW of clock-only power, and
gating each of them would save up to 10.3 mW, 13% of the 76.62 mW. The
largest savings are the Newton transport, adder tree and totals (2.50 mW
together), the solver (1.94 mW), the result queue (1.71 mW), the position
tables (1.53 mW), the peak selector's stages and best atom (0.72 mW), the
component table (0.65 mW) and the store's write data (0.58 mW). Note that
the specification leaves the sequencer's start-loaded registers and the peak
selector's best atom (0.18 mW here) without a gate, because their enables are
deep.

Run times
---------

.. list-table::
   :header-rows: 1

   * - command
     - time
   * - ``make load-share`` in an empty build folder
     - 323 s to build, 0.65 s to run (the simulator's own figure)
   * - ``make load-share`` again, sources unchanged
     - 1.5 s
   * - ``scripts/power_groups.py`` as ``make power-tables`` calls it
     - 5.4 s
   * - ``make test-power``
     - 1.7 s

``tests/power`` shows both scripts failing on bad input: a line with missing
or unreadable fields, an unknown cell class, an instance without a unit, a row
whose parts do not add up, a lost row, a missing gate net, a bad activity line,
a report total that differs and a missing report; and for the load share a
missing, unknown or unparsed counter, counters that disagree on the cycles and
a log without BENCH PASS at its end. A workload run cut short by the
testbench's watchdog (``EXTRA_PLUSARGS=+watchdog_ns=5000``) ended
``FAIL load share: the run exited with 1, see build/load_share/workload.log``.

What was not checked
--------------------

* The savings are upper estimates. A real gate opens at least in every cycle of
  change and usually more (the specification's enables open the Newton step
  for nine cycles an update), the gates' own power (0.5 to 3 uW each) and the
  closed flops' 0.02 uW are not subtracted, and no gated layout was built.
* The per-flop figure is a median over flops of every size and threshold
  flavour, and single groups range from 1.59 to 1.82 uW per clocked flop.
* The load share and the power come from two runs of the same workload, RTL
  and gate level, with different seeds. Their cycle counts and gate shares
  agree, and no group's count was compared between them.
* Only the groups named in the tables were counted. The lanes' pipeline
  registers, the feed-through and the detection buffer were not.
* The power check leaves out glitch power, and the SRAM power is an estimate.
  One workload was measured, and a block that idles longer between detections
  would spend more of its time behind closed unit gates.
