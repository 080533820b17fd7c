Orangite-MUD integration notes
==============================

Orangite-MUD is delivered as one hard block, ``orangite_mud``, for the gateway modem chip. It sits in a
strip between the receive front end to the south and the modem controller to the north. These notes give
what the chip's floorplan, clock tree, power grid and timing need from the block. Figures that the flow
has not produced yet are marked open.

Outline and views
-----------------

The outline is frozen with the RTL. The die is 3,627.84 by 1,058.40 um, and the core inside it is 3,607.68
by 1,035.72 um, about 10 um in from each edge. ``make views`` writes the hand-off views from the routed
database:

==========================  ==========================================================
view                        contents
==========================  ==========================================================
orangite_mud.gds            the filled layout
orangite_mud.lef            abstract with pins and obstructions on Metal1 to TopMetal1
orangite_mud.v              final netlist
orangite_mud_slow.lib       timing model at 1.08 V and 125 C
orangite_mud_fast.lib       timing model at 1.32 V and -40 C
orangite_mud_slow.spef      parasitics, capacitance scaled by 1.12 as sign-off's slow corner
orangite_mud_fast.spef      parasitics, capacitance scaled by 0.88 as sign-off's fast corner
orangite_mud.sdc            the functional constraints as read on the routed block
==========================  ==========================================================

Each timing model is written in a session with only its own corner loaded, and without the SDC's driving
cells, so the chip's own drivers and clock latency apply.

Pins
----

====================  =====  ==========================================================
group                 edge   placement
====================  =====  ==========================================================
``smp_*``             south  within x < 700 um, facing the front end's stream outputs
``sym_*``, ``apb_*``  north  within x < 200 um, facing the modem controller
``clk``, ``pclk``     west   middle of the west edge, the clock pins next to each other
resets, scan          west   beside the clocks
====================  =====  ==========================================================

Pins on the north and south edges are on Metal2, and pins on the west edge on Metal3, each 0.2 um wide
on the routing grid. In order along each edge:

- south, from x = 10 um to 680 um: ``smp_ready``, ``smp_valid``, ``smp_first``, ``smp_data[0]`` to
  ``smp_data[47]``;
- north, within x < 196 um: the APB pins, then the ``sym_*`` pins;
- west, from south to north: the scan inputs, ``scan_en``, ``test_mode``, ``presetn``, ``pclk``, ``clk``
  at mid-height, ``rst_n``, then the scan outputs.

Signal routing of the block uses Metal1 to Metal5, so the chip may route over
the block on TopMetal1 between the block's supply straps and freely on TopMetal2.

Clocks and resets
-----------------

``clk`` is the core clock, 115 MHz, and ``pclk`` the APB clock, 50 MHz. The two are asynchronous, and every
crossing inside the block is synchronized. The block's own clock tree starts at the ``clk`` pin and is
balanced inside the block, so the chip's tree only needs to deliver the clock to the pin. From the pin, the
insertion delay to the block's registers and SRAM clock pins is 2.77 to 3.26 ns at the slow corner and 1.24
to 1.44 ns at the fast corner (run r2), and the hand-off timing models carry it. In scan shift
both clocks run at 25 MHz. ``rst_n`` and ``presetn`` are active low and asynchronous, and must stay low
for at least 4 ``pclk`` and 4 ``clk`` periods (80 ns at the functional clocks).

Interface timing
----------------

The budgets that the block meets at its pins, with clocks counted from the mean arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - 3.5 ns
     -
   * - ``smp_ready``
     -
     - 3.5 ns
   * - ``sym_ready``
     - 3.9 ns
     -
   * - ``sym_valid``, ``sym_data``, ``sym_user``, ``sym_index``
     -
     - 3.9 ns
   * - ``apb_*``
     - 10 ns
     - 10 ns

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at the slow corner). Its
supply pins are its TopMetal1 straps, 4 um wide, which run north to south across the strip. There are 48
of each net, a ``VDD`` and ``VSS`` pair every 75.6 um. Below them, Metal5 straps run along the strip every
37.8 um, and each SRAM has its own Metal5 grid over its Metal4 supply pins. The block puts nothing on
TopMetal2.

The chip is expected to feed the block from TopMetal2 straps that run east to west and cross every
TopMetal1 strap. The sign-off of the static drop assumes one ``VDD`` strap every 200 um from y = 110 um
and one ``VSS`` strap every 200 um from y = 210 um (block coordinates), and feeds the grid only at those
240 crossings of each net (scripts/power_sources.py). A chip grid with a wider pitch needs the drop
rechecked. The block's limit is 3% of the supply, so the chip's own drop from its pads to the block must
be budgeted on top of it.
