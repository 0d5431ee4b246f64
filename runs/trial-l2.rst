First placement at two lanes
============================

The whole design at ``LANES = 2``, the lane count that the size rule chose
(see ``trial-l4.rst``), synthesized and placed at 694.444 ps on a die of 83
units (143.4 by 200.8 um). RTL at commit ``4fed0d9``, after the first area
work on the lane and the Newton unit and before any timing work on them.

.. code-block:: text

   FLOW-040 99259 cells, 15262 of them registers, area 15550.3; the clock of
            694 ps is missed by 80 ps, by an estimate of the layout
   placed cells 104739
   scan flops 15262
   Design area 17226 um^2 63% utilization.
   wns max -105.6
   tns max -31783.6
   worst slack min -10.5

Growth from synthesized to placed cells is 104,739 / 99,249 = 1.055, close to
the 1.058 measured at four lanes. The SLVT share of the synthesized cells is
25.2%, just over the cap of 25%.

The worst setup paths end in lane 1's ``m1_s13`` register, where the area work
moved the position weighting ``p * prod`` next to the product's rounding, and
in the Newton unit's angle write (``comp_w``). Synthesis alone showed the
lanes' product and term multiplies and the Newton unit's normalisation shift
at -200 ps with ideal clocks. Those paths are being cut in the RTL now.

The floorplan check passes (utilisation 63.1%, 201 pins on each of the west
and east edges in the same band, 16 chains with 1,006 to 1,007 core_clk flops
and one of 166 cfg_clk flops, 747 reserved M7 tracks blocked), and the early
sign-off run on this DEF passes lock, placement (taps), constrained,
exceptions and sdc.

.. image:: trial-l2-place.png
   :width: 300

Not checked: hold beyond the placement estimate (-10.5 ps, before any hold
repair), clock tree, routing, the fast corner.
