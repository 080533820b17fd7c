Orangite-MUD integration notes
==============================

Orangite-MUD is delivered to the gateway modem chip as one hard block, ``orangite_mud``, which sits in the
strip between the receive front end to the south and the modem controller to the north. These notes give
what the chip's floorplan, clock tree, power grid and timing need from the block, and how the hand-off views
were made and tried.

Release 1.0 is commit e060eab, built by run r5 from a clean checkout. Figures come from run r4, whose
netlists, GDS, views and sign-off figures r5 repeats exactly, so the committed views are r5's as well. The one
marked (r2) comes from run r2, the earlier 8-lane build, and was not repeated since.

Outline and pins
----------------

The outline is frozen with the RTL. The die is 3,600.48 by 1,047.06 um, and the core inside it is 3,580.32
by 1,024.38 um, about 10 um in from each edge. The abstract's obstructions cover Metal1 to TopMetal1 from
the west edge to the east edge of the core, leaving the die's 10 um east margin open, and the block draws
nothing on TopMetal2. The chip can therefore route across the block on TopMetal2 only.

Signal pins are 0.2 um wide and 1 um deep, on the routing track grid. The table gives each edge's pins in
order, from west to east or from south to north, and the span that must hold them. The east edge has no
pin.

=====  ======  =============  ===========================================================================
edge   layer   span (um)      pins, in order
=====  ======  =============  ===========================================================================
south  Metal2  x 10 to 700    ``smp_ready``, ``smp_valid``, ``smp_first``, ``smp_data[0]`` to
                              ``smp_data[47]``
north  Metal2  x 10 to 200    ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[0]`` to ``apb_addr[11]``,
                              ``apb_wdata[0]`` to ``apb_wdata[31]``, ``apb_rdata[0]`` to ``apb_rdata[31]``,
                              ``apb_ready``, ``apb_slverr``, ``apb_irq``, ``sym_ready``, ``sym_valid``,
                              ``sym_data[0]`` to ``sym_data[7]``, ``sym_user[0]`` to ``sym_user[3]``,
                              ``sym_index[0]`` to ``sym_index[3]``
west   Metal3  y 400 to 660   ``scan_in[0]`` to ``scan_in[8]``, ``scan_en``, ``test_mode``, ``presetn``,
                              ``pclk``, ``clk``, ``rst_n``, ``scan_out[0]`` to ``scan_out[8]``
=====  ======  =============  ===========================================================================

In the abstract the pins lie at x = 30.24 to 680.16 um on the south edge (12.96 um apart), x = 12.00 to
195.84 um on the north edge and y = 412.86 to 644.70 um on the west edge (10.08 um apart), with ``clk`` at
y = 543.9 um, level with the middle of the channel where the block's clock tree starts.

Clocks
------

``clk`` runs at 115 MHz and ``pclk`` at 50 MHz. The two are asynchronous, and every crossing between them is
synchronized inside the block. Each clock's tree starts at its pin and is balanced inside the block (an
H-tree rooted at the middle of the strip for ``clk``), so the chip's tree delivers each clock to its pin and
no further. The insertion delay from the pin to the registers and SRAM clock pins, for a rising edge, is:

========  ======  ========================  =================================================
clock     corner  timing models             skew script (make clock-skew)
========  ======  ========================  =================================================
``clk``   slow    2.444 to 2.946 ns         2.836 to 3.298 ns, mean 2.979 ns
``clk``   fast    1.102 to 1.385 ns         1.262 to 1.516 ns, mean 1.333 ns
``pclk``  slow    0.661 to 0.765 ns         not measured
``pclk``  fast    0.311 to 0.352 ns         not measured
========  ======  ========================  =================================================

The models carry the delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at the clock pin,
without derates and for an ideal edge at the pin. The skew script drives the pin from a ``sg13g2_buf_4``, as
the block's constraints do, and applies the 5% late derate to every sink. That driver adds 0.12 ns at slow
into the pin, and its slower edge makes the first clock buffer about 0.06 ns slower still,
which the models cannot show.

The port budgets below count from the mean arrival of the clock at the block's registers, not from the pin.
The chip's tree must therefore reach the block's ``clk`` pin earlier than the registers of the front end and
the modem controller that exchange the sample stream and the soft symbols with the block, by the block's own
insertion delay. That lead is 2.82 ns at slow and 1.29 ns at fast, as the views check places the neighbours. For
``pclk`` the lead over the APB master's registers is 0.84 ns at slow and 0.38 ns at fast. The block's
delay falls by about 1.5 ns from slow to fast, so the chip's extra delay to the neighbours must be made of
buffers that scale with the corner as the block's do, not of wire alone. Whatever skew the chip's tree
leaves between the block's pin and those neighbours counts against the budgets.

Each model must be read in a session of its own corner, or the chip must be timed with propagated clocks.
With both models loaded in one OpenSTA session, an ideal-clock analysis takes the block's clock tree delay
from the first model read at every corner, so the fast corner was timed with the slow corner's 2.43 ns in a
trial of the r2 views (r2).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB side. Both are active low, asserted asynchronously,
and released through a two-stage synchronizer in their own domain, so the chip may release them at any time.
Each must be held low for at least 4 ``clk`` periods and 4 ``pclk`` periods, which is 80 ns at the functional
clocks and 160 ns in scan shift. The block's constraints bound the paths from either reset pin to its first
registers at 8 ns. What a reset of one domain alone does is given in the Orangite-MUD interface
specification, sections Reset and Resets meeting requests.

Scan
----

The block has full scan in 9 chains, stitched by location after placement. Chains 0 to 7 are on ``clk`` and
chain 8 on ``pclk``, and no chain mixes clocks.

===============  ========  ===============
chains           clock     length
===============  ========  ===============
0, 3, 4, 6, 7    ``clk``   884 flops
1, 2, 5          ``clk``   883 flops
8                ``pclk``  87 flops
===============  ========  ===============

In the functional mode ``test_mode`` and ``scan_en`` must be held low. For a test, ``test_mode`` is held high
throughout, which enables every clock gate and takes both resets around their synchronizers, and ``rst_n``
and ``presetn`` are held high. Both clocks run at 25 MHz (40 ns). With ``scan_en`` high, each rising edge of
a chain's clock moves it by one flop, from ``scan_in[i]`` towards ``scan_out[i]``, so a chain of n flops is
loaded and unloaded in n cycles of its clock. One capture cycle is given with ``scan_en`` low. In shift the
block meets input and output delays of 10 ns on every port (constraints/shift.sdc). The timing models cover
the functional mode only.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at the slow corner). Its supply
pins are its TopMetal1 straps, 4 um wide, which run north to south across the strip from y = 11.12 to
1,035.94 um. There are 47 ``VDD`` and 48 ``VSS`` straps, a pair every 75.6 um. Below them, Metal5 straps
run along the strip every 37.8 um over the Metal1 rails, and each SRAM has its own Metal5 grid over its
Metal4 supply pins.

The chip feeds the block from TopMetal2 straps that run east to west and cross every TopMetal1 strap, with a
via at each crossing. The block's static-drop sign-off assumes one ``VDD`` strap every 200 um from y = 110 um
and one ``VSS`` strap every 200 um from y = 210 um (block coordinates), and takes the supply as ideal at
those crossings, 235 for ``VDD`` and 240 for ``VSS`` (scripts/power_sources.py, make power-sources). A chip grid with a wider pitch, or fewer
crossings, needs the drop rechecked.

The static drop is limited to 3% of the supply per rail over the chip and the block together, since their
drops add. Inside the block, with the bench's workload activity at the typical corner (79.9 mW), it is
0.063% on ``VDD`` (0.76 mV) and 0.061% on ``VSS`` (0.73 mV). The block thus takes under a fortieth of the
limit, and the chip's grid from the pads to the crossings may drop the remaining 2.94%.

The chip's TopMetal2 straps over the block must keep the kit's rule TM2.bR (IHP SG13G2 layout rules, section
5.25 TopMetal2): two TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um and they
run side by side for more than 50 um. The straps cross the whole block, over 3.6 mm, so every strap wider
than 5 um needs 5 um to its neighbours, in the chip's rings too. Narrower lines need the 2.0 um of TM2.b. The
kit's KLayout deck checks TM2.bR only with its recommended rules enabled. The block draws nothing on
TopMetal2, so the rule binds only the chip's own shapes.

Port budgets
------------

The functional constraints (constraints/func.sdc) give these budgets. Delays count from the mean arrival of
the port's clock at the block's registers. Each input is driven by a ``sg13g2_buf_4`` and each output
loaded with 10 fF, and every minimum delay is 0 ns. Bits 1:0 of ``apb_addr`` are not read.

========================================================================  ========  ===========  ============
ports                                                                     clock     input delay  output delay
========================================================================  ========  ===========  ============
``smp_valid``, ``smp_first``, ``smp_data``                                ``clk``   3.5 ns
``smp_ready``                                                             ``clk``                3.5 ns
``sym_ready``                                                             ``clk``   3.9 ns
``sym_valid``, ``sym_data``, ``sym_user``, ``sym_index``                  ``clk``                3.9 ns
``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``   ``pclk``  10 ns
``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``apb_irq``                 ``pclk``               10 ns
``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``      ``clk``   2 ns         2 ns
``scan_in[8]``, ``scan_out[8]``                                           ``pclk``  2 ns         2 ns
========================================================================  ========  ===========  ============

Hand-off views
--------------

``make views`` writes the views from the routed database into build/orangite_mud/views/, and copies the
abstract, the timing models and the constraints to views/, where they are committed. Each committed view
begins with a comment line that names ``make views`` and flow/7_views.tcl, and none holds a date or a path.
The sign-off check ``rebuilt`` holds each to a fresh build: the LEF and the SDC word for word, and the
Liberty figures within 1% or 0.5 ps.

===========================  =========  ==============================================================
view                         committed  how it is built
===========================  =========  ==============================================================
orangite_mud.gds             no         the routed layout with its filler cells (6_final.gds), streamed
                                        by KLayout from the final DEF
orangite_mud.lef             yes        ``write_abstract_lef -bloat_occupied_layers``: the pins, the
                                        supply straps, and an obstruction over each layer that the
                                        block uses
orangite_mud.v               no         ``write_verilog`` of the routed block with its filler cells,
                                        without supply pins
orangite_mud_slow.spef       no         OpenRCX with the platform's rules and the technology LEF's cut
                                        resistances, capacitance scaled by 1.12 as in sign-off
orangite_mud_fast.spef       no         as the slow one, capacitance scaled by 0.88
orangite_mud.sdc             yes        ``write_sdc`` of constraints/func.sdc as sign-off reads it at
                                        the slow corner, with the budgets resolved against the mean
                                        clock arrival
orangite_mud_slow.lib        yes        ``write_timing_model`` in a session with only the slow
                                        corner's libraries, constraints read without driving cells
orangite_mud_fast.lib        yes        as the slow one, at the fast corner
===========================  =========  ==============================================================

The models and the SDC are written from the libraries that sign-off reads: the kit's standard-cell Liberty,
revision 0.1.4, and the kit's SRAM views (characterized at -55 C for the fast corner). The SDC names
registers inside the block as the references of its budgets, so it records the budgets and serves the
block's own timing, and the chip times the block through the models. The views in the repository were built
from run r4's routed database.

Views tried as the chip uses them
---------------------------------

``make check-views`` reads the committed abstract and both models into OpenROAD, links a top with one
instance of the block, and places it at the origin of a die of the block's size. It holds the pins to the
table above, the supply pins to TopMetal1 alone, and the abstract to nothing on TopMetal2. It then times the
sample, symbol and APB ports through each model against the SDC view's budgets, with propagated clocks
driven as the SDC view drives them and the neighbours' registers clocked later by the middle of the model's
insertion delay. Last, it compares that delay with the skew script's output, to 0.1 ns for the figures and
to 0.02 ns for their spread. It fails on any mismatch. On run r3's views, with the die figures of an earlier version of these notes, it
failed once:

::

  check_views: FAIL the abstract is 3600.48 x 1047.06 um, against the notes' 3627.84 x 1058.40 um

With the notes brought up to date it reads, on r4's views:

::

  check_views: die 3600.48 x 1047.06 um, instance at the origin, R0
  check_views: south  51 pins on Metal2, x = 30.24 to 680.16 um, in the table's order
  check_views: north 100 pins on Metal2, x = 12.00 to 195.84 um, in the table's order
  check_views: west   24 pins on Metal3, y = 412.86 to 644.70 um, in the table's order
  check_views: every signal pin on its edge, layer and span
  check_views: VDD 47 straps on TopMetal1, x = 49.88 to 3527.48 um, pitch 75.60 um
  check_views: VSS 48 straps on TopMetal1, x = 12.08 to 3565.28 um, pitch 75.60 um
  check_views: TopMetal2: no shape; the abstract draws on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
  check_views: slow model: setup and hold arcs at every budgeted input, a clock-to-output arc at every budgeted output
  check_views: fast model: setup and hold arcs at every budgeted input, a clock-to-output arc at every budgeted output
  check_views: slow clk  at the pin after 0.122 ns, in the block 2.444 to 2.946 ns more, neighbours at 2.817 ns
  check_views: slow pclk at the pin after 0.129 ns, in the block 0.661 to 0.765 ns more, neighbours at 0.842 ns
  check_views: slow sample_inputs   50 ports, setup slack 0.832 ns, hold slack 0.795 ns
  check_views: slow sample_ready     1 ports, setup slack 2.943 ns, hold slack 1.488 ns
  check_views: slow symbol_outputs  17 ports, setup slack 3.691 ns, hold slack 0.382 ns
  check_views: slow symbol_ready     1 ports, setup slack 3.017 ns, hold slack 0.820 ns
  check_views: slow apb_inputs      47 ports, setup slack 7.413 ns, hold slack 0.791 ns
  check_views: slow apb_outputs     35 ports, setup slack 8.543 ns, hold slack 0.463 ns
  check_views: slow clk insertion delay with the driver and derates: models 2.437 to 3.221 ns, skew script 2.503 to 3.298 ns
  check_views: fast clk  at the pin after 0.044 ns, in the block 1.102 to 1.385 ns more, neighbours at 1.287 ns
  check_views: fast pclk at the pin after 0.050 ns, in the block 0.311 to 0.352 ns more, neighbours at 0.382 ns
  check_views: fast sample_inputs   50 ports, setup slack 3.401 ns, hold slack 0.280 ns
  check_views: fast sample_ready     1 ports, setup slack 4.205 ns, hold slack 0.489 ns
  check_views: fast symbol_outputs  17 ports, setup slack 4.206 ns, hold slack 0.104 ns
  check_views: fast symbol_ready     1 ports, setup slack 3.873 ns, hold slack 0.329 ns
  check_views: fast apb_inputs      47 ports, setup slack 8.626 ns, hold slack 0.263 ns
  check_views: fast apb_outputs     35 ports, setup slack 9.062 ns, hold slack 0.159 ns
  check_views: fast clk insertion delay with the driver and derates: models 1.089 to 1.500 ns, skew script 1.102 to 1.516 ns
  check_views: PASS

With ``smp_valid`` moved to x = 900 um in a copy of the abstract, the same check fails:

::

  check_views: FAIL pin smp_valid is on the south edge, Metal2, at x = 900.12 um, against south, Metal2, x 10 to 700 um
  check_views: FAIL the south edge's pin order departs from the table at position 1: smp_first where the table has smp_valid
  check_views: FAIL, 2 mismatches

The models carry no on-chip variation, and ``write_timing_model`` leaves out clock-gating checks. The block
timed on its own, with the kit's Liberty, the flow's SPEF at each corner and constraints/func.sdc with its 5%
derates, one corner a session (scripts/port_slack.tcl, now ``make check-ports``), leaves less slack at the
inputs than the models do. Worst setup and hold slack of each group on run r4's build (the models' figures
from the check above):

==================  ==================  ==================  ==================  ==================
ports               block, slow         models, slow        block, fast         models, fast
==================  ==================  ==================  ==================  ==================
sample inputs       0.583, 0.508 ns     0.832, 0.795 ns     3.325, 0.129 ns     3.401, 0.280 ns
``sym_ready``       2.852, 0.532 ns     3.017, 0.820 ns     3.815, 0.175 ns     3.873, 0.329 ns
APB inputs          7.282, 0.708 ns     7.413, 0.791 ns     8.576, 0.226 ns     8.626, 0.263 ns
``smp_ready``       2.947, 1.592 ns     2.943, 1.488 ns     4.207, 0.556 ns     4.205, 0.489 ns
symbol outputs      3.755, 0.528 ns     3.691, 0.382 ns     4.229, 0.183 ns     4.206, 0.104 ns
APB outputs         8.564, 0.455 ns     8.543, 0.463 ns     9.078, 0.153 ns     9.062, 0.159 ns
==================  ==================  ==================  ==================  ==================

With the derates taken out of a copy of constraints/func.sdc, the same script gives the block a hold slack at
the inputs within 0.04 ns of the models' at both corners (at slow 0.828, 0.857 and 0.832 ns for the sample
inputs, ``sym_ready`` and the APB inputs; at fast 0.271, 0.321 and 0.278 ns), so the models' arcs are the
block's delays without the derates, and the derates make the difference in hold. The block's worst setup paths from the sample inputs and from the APB inputs end at a
clock gate's enable (``u_writer.gen_slot[2].u_slot_gate`` at slow, ``u_apb.u_hold_gate``), which the models
leave out. At the outputs the models show less hold slack than the block, which errs on the safe side.

The chip must therefore hold the neighbours to the budgets, as the block meets them with its derates, and must
not spend the models' extra slack at the inputs: at fast that is up to 0.15 ns of hold (the sample inputs and
``sym_ready``), and at slow up to 0.29 ns of hold and 0.25 ns of setup. The script fails where a group misses
setup or hold; with the sample inputs' maximum delay raised from 3.5 to 4.2 ns in a copy of the constraints,
it stops at slow with ``port_slack: FAIL, slow sample_inputs: setup slack -0.117 ns``.

What was not checked
--------------------

The abstract has no antenna values, so the chip's nets into the block's pins need antenna protection of their
own. The sign-off DRC leaves density out, and it leaves the SRAMs' insides to the kit. The GDS holds filler cells
but no metal or Activ fill. The kit's density deck (``make density``), run on r4's GDS in 23 minutes on 4
threads, passes every maximum and the gate poly minimum (23.59% against 15%), and fails every other minimum:

=========  ========  =======  ===============================================================
layer      density   minimum  windows of 800 by 800 um that fail the 25% minimum (MnFil.h)
=========  ========  =======  ===============================================================
Activ      32.05%    35%      none
Metal1     26.55%    35%      6
Metal2     14.70%    35%      18
Metal3     17.74%    35%      18
Metal4     15.51%    35%      18
Metal5     20.20%    35%      15
TopMetal1  10.33%    25%      none
TopMetal2  0%        25%      none
=========  ========  =======  ===============================================================

The densities are over the die (3.77 mm2). The global minimums count over the whole chip, but the windows of
800 by 800 um lie inside the block too, so the block's metal needs fill inside its outline on Metal1 to
Metal3 at least, although the abstract's obstructions cover the core.

``make fill-trial`` (scripts/fill_trial.tcl) tried that on r4's final database, outside the flow: OpenROAD's
``density_fill`` with shapes of 2 by 5 um on Metal1 to Metal5 and 10 by 5 um on TopMetal1, 1 um from other
metal (4.9 um on TopMetal1), none over the SRAMs and none on TopMetal2. It placed 204,163 shapes (Metal1 4,349,
Metal2 30,042, Metal3 36,621, Metal4 60,958, Metal5 49,757, TopMetal1 22,436). On the filled GDS the density deck
reads Metal1 27.70%, Metal2 22.67%, Metal3 27.45%, Metal4 31.68%, Metal5 33.40% and TopMetal1 40.09%, so
TopMetal1 meets its minimum, and 6, 18 and 11 windows still fail on Metal1 to Metal3. The flow's extraction does not see
the fill, so the trial also extracted it tied to VSS, which loads the wires more than floating fill does:
setup at slow then falls from +0.101 to -0.080 ns, on the same clock-gating check of lane 3's window gate, and
hold rises from 0.145 to 0.160 ns. Fill over the block may therefore cost up to 0.18 ns of setup at slow,
more than the block's margin. The chip must not fill over the block without timing the block with that fill,
and the block itself has to be closed with its fill in a later release. The kit's DRC deck, run by hand on
the trial's GDS without its extra rules and density (50 minutes on 6 workers), marks nothing on the fill. Its
only markers are 7,424 Metal1 pin shapes off the 5 nm grid, 6,144 of them inside the 512 by 64 SRAMs'
layouts; r4's GDS without fill has the same 7,424, and sign-off's DRC does not report them. Where the other
1,280 lie was not traced.

No typical-corner model is delivered, and the SPEF files scale one nominal extraction rather than extract at
RC corners. The views were read by OpenROAD only, and the skew script does
not measure ``pclk``, so its insertion delay rests on the models alone.
