Release 1.3
===========

Release 1.3 is commit ``f101c73``. It holds release 1.2's RTL, constraints,
bench and flow unchanged, and adds the clear on read of ``DROP_COUNT`` and
``NEWTON_MAX`` as patches in ``eco/`` and a layout patch on release 1.2's
routed DEF, with its own sign-off configuration
(``signoff/kivu_doa_eco.toml``), tests and views. The commits after it change
``make signoff`` to run the two configurations one after the other (see
below) and add the documents and this record.

The release run took a fresh clone of ``f101c73`` with an empty build folder
and a copy of the specification's locked files beside it. It ran
``make signoff`` and then
``signoff run signoff/kivu_doa_eco.toml --release --out build/signoff_release``.
The routed DEF of release 1.2 came out byte for byte as recorded (SHA-256
``64e6b1dfd4f95063``) and the patched DEF equal to run ``eco-l1``'s
(``33e19ed128236cf6``).

.. code-block:: text

   make signoff, kivu_doa:              SIGNOFF PASS kivu_doa: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff, kivu_doa-eco:          killed by the kernel (out of memory) beside the run above
   signoff run --release, kivu_doa-eco: SIGNOFF PASS kivu_doa-eco: 32 passed; not applicable: antenna, levels

``make signoff`` started at 08:50 and ended at 11:29 with exit 1. Its two
sign-off runs went side by side, and the kernel ended the patched
configuration's run for lack of memory, so make exited 1. Every project
check of ``make signoff`` passed on both layouts: the scan shift (16 chains)
and its two bad inputs on release 1.2, the scan shift on the patched netlist,
the route, floorplan, clock, gate, Liberty, pair and filled-track checks on
both layouts, ``eco-lef`` (the abstract equal), ``make eco-equiv``
(EQUIVALENT) and ``make test-eco-units`` (6 passed). The ``--release`` run
of the patched configuration started at 10:15, beside make's remaining
checks, and ended SIGNOFF PASS with 32 checks, among them ``frozen``,
``rtl``, ``faults``, ``goals`` and ``record``:

.. code-block:: text

   figures: power_mw=60.375 setup_slack_ns=0.021352 hold_slack_ns=0.011047 synth_cells=1.0168e+05
   goals: cells_added 61, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 133

Commit ``40221c7`` makes ``make signoff`` run the two configurations one
after the other; that form was not run on a fresh clone.

.. list-table:: Release 1.2 against release 1.3 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS
     - +21.3 ps
     - +21.4 ps
   * - hold at FF
     - +11.0 ps
     - +11.0 ps
   * - power
     - 60.34 mW
     - 60.37 mW
   * - utilisation
     - 62.9%
     - 62.9%

CI with release 1.3's lanes was not run alone on the machine.
