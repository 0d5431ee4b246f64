Runs
====

One row for each run that decided something. Slack is setup at SS and hold
at the worst corner, as estimated at that stage, or from sign-off for routed
runs; a dash is a figure the stage does not give. Overflow is global routing's
at its end, and DRC counts the router's markers and, after the slash, the
markers that sign-off's deck judges. ``signoff.csv`` holds the figures that
sign-off recorded for the last run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - die (um)
   * - ``trial-l4``
     - bdebe94
     - 4
     - placement
     - -82.3
     - -64.7
     - -10.4
     - -
     - -
     - 175,949
     - 184.9 x 258.8
   * - ``trial-l2``
     - 4fed0d9
     - 2
     - placement
     - -105.6
     - -31.8
     - -10.5
     - -
     - -
     - 104,739
     - 143.4 x 200.8
   * - ``place-l2``
     - a45bf41
     - 2
     - placement
     - -62.8
     - -1.25
     - -10.4
     - -
     - -
     - 106,679
     - 143.4 x 200.8
   * - ``place-l2-repair``
     - 4dc0d0c (RTL a45bf41)
     - 2
     - placement, repaired
     - +16.5
     - 0
     - +18.1
     - -
     - -
     - 105,860
     - 148.6 x 208.1
   * - ``place-l2-final``
     - 3bb8a92
     - 2
     - placement, repaired
     - +13.6
     - 0
     - +17.9
     - -
     - -
     - 105,777
     - 148.6 x 208.1
   * - ``route-l2-first``
     - 25f17c1
     - 2
     - GDS, sign-off
     - +15.9
     - 0
     - +8.2
     - 0
     - 0 / 3
     - 111,436
     - 148.6 x 208.1
   * - ``route-l2-m6``
     - 2262028
     - 2
     - GDS, sign-off
     - +17.2
     - 0
     - +8.0
     - 0
     - 0 / 3
     - 112,017
     - 148.6 x 208.1
   * - ``freeze-l2``
     - 43e307e
     - 2
     - GDS, sign-off
     - +20.2
     - 0
     - +6.1
     - 0
     - 0 / 0
     - 115,808
     - 148.6 x 208.1
   * - ``class-l2``
     - d2ea044
     - 2
     - GDS, sign-off
     - +20.0
     - 0
     - +10.5
     - 0
     - 0 / 0
     - 116,468
     - 148.6 x 208.1
   * - ``gate-l2``
     - da4348b (RTL 005dddd)
     - 2
     - GDS, sign-off
     - +17.5
     - 0
     - +5.7
     - 0
     - 0 / 0
     - 116,578
     - 148.6 x 208.1
   * - ``strip-l2``
     - b6c749a (RTL 005dddd)
     - 2
     - GDS, sign-off
     - +21.3
     - 0
     - +11.0
     - 0
     - 0 / 0
     - 117,244
     - 148.6 x 208.1
   * - ``eco-l1``
     - dcf3a87
     - 2
     - ECO on ``strip-l2``, GDS, sign-off
     - +21.4
     - 0
     - +11.0
     - 0
     - 0 / 0
     - 117,305
     - 148.6 x 208.1
   * - ``fold-l1``
     - 4f9cb3c
     - 2
     - GDS, sign-off; floorplan check failed
     - +25.3
     - 0
     - +11.5
     - 0
     - 0 / 0
     - 118,198
     - 148.6 x 208.1
   * - ``fold-l2``
     - 5349b7d
     - 2
     - GDS, sign-off; placed DEF failed the floorplan check
     - +26.0
     - 0
     - +11.6
     - 0
     - 0 / 0
     - 115,800
     - 148.6 x 208.1
   * - ``fold-l3``
     - 05df9e2
     - 2
     - GDS, sign-off
     - +21.3
     - 0
     - +11.0
     - 0
     - 0 / 0
     - 115,730
     - 148.6 x 208.1

``power-1.0`` is no layout run. It records the power of release 1.0 by unit,
register group and clock gate, from the sign-off run of ``class-l2``, and how
often each large register group changes on the bench's workload.

``gate-l2`` is release 1.1: the RTL with the clock gated by register group,
laid out with the flow of release 1.0 at the same outline, 59.5 mW on the
workload against 76.6 mW. Its record also tells how the pair timing came to
join the wires of the nets across a copy's edge. ``release-1.1.rst`` records the release run of
commit ``134dd02`` on a fresh clone.

``strip-l2`` is the layout of release 1.2: the RTL and constraints of release
1.1, with every bus port register fixed within 10 um of its pin, every bus
output on a ``BUFx4`` port buffer, and a repair stage on the routed layout.
``release-1.2.rst`` records the release run of commit ``0031715`` on a fresh
clone, and the CI run alone with the lanes.

``eco-l1`` is release 1.3: the clear on read of ``DROP_COUNT`` and
``NEWTON_MAX`` as a patch of 61 cells on the rebuilt routed DEF of
``strip-l2``, routed incrementally, with its own sign-off configuration.
``release-1.3.rst`` records the release run of commit ``b9de660`` on a fresh clone
(both configurations SIGNOFF PASS), the first one of ``f101c73``, and the
CI runs alone (1,540 s on ``41f9681``, 1,813 s on ``b22e66b``).

``fold-l1``, ``fold-l2`` and ``fold-l3`` are release 1.4: release 1.3's RTL
and bench folded into ``rtl/`` and ``tb/``, with the east outputs held 15 ps
past the mean clock arrival and the west inputs at 0 ps, laid out anew from
synthesis. ``fold-l1`` passed sign-off at 63.4% utilisation, over the
floorplan check's 63%, because the repair on global routes padded hold at
ends that already met its margin. ``fold-l2`` repairs that stage without the
padding and reaches 62.7%, but its placed DEF had a scan enable net over the
fanout bound. ``fold-l3`` repairs that tree after placement and is the
layout of release 1.4. ``release-1.4.rst`` records the release run on a
fresh clone and the CI run alone.
