Orangite-MUD integration notes
==============================

Orangite-MUD is delivered as one hard block, ``orangite_mud``, for the gateway modem chip. It sits in a
strip between the receive front end to the south and the modem controller to the north. These notes give
what the chip's floorplan, clock tree, power grid and timing need from the block. Figures that the flow
has not produced yet are marked open.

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
balanced inside the block, so the chip's tree only needs to deliver the clock to the pin. In scan shift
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
