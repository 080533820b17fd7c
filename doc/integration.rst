Orangite-MUD integration notes
==============================

Orangite-MUD is delivered to the gateway modem chip as one hard block, ``orangite_mud``, which sits in the
strip between the receive front end to the south and the modem controller to the north. These notes give
what the chip's floorplan, clock tree, power grid and timing need from the block, and how the hand-off views
were made and tried.

These notes are those of release 1.2, commit f65653f as run r8 built it from a clean checkout: the repaired
RTL in release 1.1's outline, closed with its fill. Its figures and the committed views are r8's. Releases 1.0
(commit e060eab, run r5, without fill) and 1.1 (commit 8f284e4, run r7) have their own notes and views at
their commits. Figures from other runs name their run, such as r2, the earlier 8-lane build.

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
``clk``   slow    2.182 to 2.670 ns         2.793 to 3.245 ns, mean 2.975 ns
``clk``   fast    0.996 to 1.245 ns         1.206 to 1.429 ns, mean 1.294 ns
``pclk``  slow    0.701 to 0.745 ns         not measured
``pclk``  fast    0.313 to 0.377 ns         not measured
========  ======  ========================  =================================================

The models carry the delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at the clock pin,
without derates and for an ideal edge at the pin. The skew script drives the pin from a ``sg13g2_buf_4``, as
the block's constraints do, and applies the 5% late derate to every sink. That driver adds 0.34 ns at slow
into the pin, and its slower edge makes the tree 0.07 to 0.08 ns slower still at slow, which the models
cannot show: with the driver's delay and the derates added, the models give 2.399 to 3.163 ns against the
skew script's 2.467 to 3.245 ns (each with the early derate on the earliest sink, r8's ``make check-views``).
At fast they agree within 0.006 ns (1.060 to 1.432 ns against 1.054 to 1.429 ns).

The port budgets below count from the mean arrival of the clock at the block's registers, not from the pin.
The chip's tree must therefore reach the block's ``clk`` pin earlier than the registers of the front end and
the modem controller that exchange the sample stream and the soft symbols with the block, by the block's own
insertion delay. That lead is 2.769 ns at slow and 1.240 ns at fast, as the views check places the
neighbours: the driver's delay into the pin and the middle of the model's insertion delay. For ``pclk`` the
lead over the APB master's registers is 0.873 ns at slow and 0.402 ns at fast. The ``clk`` lead
falls by 1.53 ns from slow to fast, so the chip's extra delay to the neighbours must be made of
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
clocks and 160 ns in scan shift. The APB side also reads ``rst_n``, through a two-stage synchronizer on
``pclk``. The block's constraints bound the paths from either reset pin to its first registers at 8 ns. What a reset of one domain alone does is given in the Orangite-MUD interface
specification, sections Reset and Resets meeting requests.

Scan
----

The block has full scan in 9 chains, stitched by location after placement. Chains 0 to 7 are on ``clk`` and
chain 8 on ``pclk``, and no chain mixes clocks. The lengths are those of release 1.2's netlist, as
``make check-scan`` reports them for r8. The chains are stitched again in every build, so another build's
chains may differ by a flop, and a tester's patterns belong to one netlist.

===============  ========  ===============
chains           clock     length
===============  ========  ===============
0, 2, 5          ``clk``   883 flops
1, 3, 4, 6, 7    ``clk``   884 flops
8                ``pclk``  86 flops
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
drops add. Inside the block, with the bench's workload activity at the typical corner (79.22 mW), it is
0.054% on ``VDD`` (0.65 mV) and 0.062% on ``VSS`` (0.74 mV) (r8). The block thus takes about a
fiftieth of the limit, and the chip's grid from the pads to the crossings may drop the remaining 2.93%.

The chip's TopMetal2 straps over the block must keep the kit's rule TM2.bR (IHP SG13G2 layout rules, section
5.25 TopMetal2): two TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um and they
run side by side for more than 50 um. The straps cross the whole block, over 3.6 mm, so every strap wider
than 5 um needs 5 um to its neighbours, in the chip's rings too. Narrower lines need the 2.0 um of TM2.b. The
kit's KLayout deck checks TM2.bR only with its recommended rules enabled. The block draws nothing on
TopMetal2, so the rule binds only the chip's own shapes.

Fill
----

The block is filled inside its outline on the layers that it owns: Activ, Metal1 to Metal5 and TopMetal1.
It draws nothing on TopMetal2 and puts no fill over the SRAMs, whose layouts hold their own metal. The chip
fills TopMetal2 over the block and every layer around it, and must add no fill inside the block's outline on
the block's layers, where the abstract's obstructions already cover the core.

The metal fill is made in the flow by OpenROAD's ``density_fill`` (flow/fill.tcl) after the first repair round
on the routed block, and made again after each later round, so it moves only where that round rerouted
nets. It is written into the database as fill and streamed into the GDS on the kit's filler datatype 22, in
its own cell under the top cell. The Activ fill is added to the GDS by the GDS stage (flow/6_3_fill.py).

=========  ==============  =============  ================  ============================================
layer      shape sides     between fill   to other shapes   rules (IHP SG13G2 layout rules)
=========  ==============  =============  ================  ============================================
Metal1     1 to 5 um       0.42 um        0.5 um            5.18 Metal(n):filler, MFil.a1 to MFil.c
Metal2     1 to 5 um       0.42 um        0.5 um            5.18 Metal(n):filler
Metal3     1 to 5 um       0.6 um         0.8 um            5.18 Metal(n):filler
Metal4     1 to 5 um       0.6 um         0.8 um            5.18 Metal(n):filler
Metal5     1 to 5 um       0.6 um         0.8 um            5.18 Metal(n):filler
TopMetal1  5 to 10 um      3 um           3 um              5.23 TopMetal1:filler, TM1Fil.a to TM1Fil.c
=========  ==============  =============  ================  ============================================

The standard cells' filler cells carry Activ and gate poly of their own, so the rows need no Activ fill. The
GDS stage fills the margins and the strips around the SRAMs with Activ squares of 4.8 um on a 5.6 um pitch,
then 2 um on 2.8 um, then 1 um on 1.6 um (section 5.6 Activ:filler), on datatype 22 in a cell of their own.
Each placed cell keeps out its outline and its Activ, gate poly, contacts and wells, widened by the AFil
distances, and the fill stays 1.5 um inside the die's edge. Gate poly is at 23.6% without fill, over its 15%
minimum, and gets none.

Fill near a wire adds to its capacitance, and most where the slack is small. The upper levels of the clock
tree (every clock net whose loads are clock buffers or gates) and the nets of every setup path with less than
0.5 ns of slack at the slow corner therefore keep 2 um of room on their own layer and 1 um over and under
them on the next layers.

The kit's density deck (``make density``) on r8's GDS reads these figures over the die (3.77 mm2). No 800 um
window falls under its minimum or over its maximum on any of these layers, and no slit rule is broken
(scripts/check_density.py, which fails on any of them and on any global minimum of these layers).

=========  ==========  =======  =======  =======================================================
layer      density     minimum  maximum  fill in r8
=========  ==========  =======  =======  =======================================================
Activ      36.39%      35%      55%      15,699 squares, 163,917 um2
GatPoly    23.61%      15%               none
Metal1     42.15%      35%      60%      163,081 shapes
Metal2     39.72%      35%      60%      213,660 shapes
Metal3     36.19%      35%      60%      121,539 shapes
Metal4     47.48%      35%      60%      158,448 shapes
Metal5     48.53%      35%      60%      212,153 shapes
TopMetal1  50.07%      25%      70%      15,033 shapes
TopMetal2  0%          25%      70%      none, the chip's layer
=========  ==========  =======  =======  =======================================================

Inside the SRAMs' outlines the density is the macros' own (on r5's routes with fill, Metal1 38.5%, Metal2
37.8%, Metal3 41.1%, Metal4 47.7% and Metal5 53.0% of their area, by a count of the GDS outside the deck). The
chip's fill must bring TopMetal2 to its minimum over the whole chip, the block's area included, and fill every
layer around the block so that the 800 um windows that straddle its edge keep 25% on Activ and on Metal1 to
Metal5. The block's Activ fill stays 1.5 um inside its outline, but its metal fill keeps no distance to the
outline, so the chip's shapes and fill next to the block must keep the filler spacing of each layer (0.42 um
on Metal1 to Metal5, 3 um on TopMetal1) from the block's edge. The deck does not check TopMetal1 by windows.

OpenRCX, which both the flow and sign-off extract with, leaves a database's fill out and has no model of
floating metal. The flow therefore extracts the fill as metal of ``VSS``, which loads each wire at least as
much as the floating fill does, and closes the block on that bound. Sign-off's own timing is that of the block
without fill. ``make check-fill`` (scripts/fill_timing.tcl) times the filled block with the bound at every
corner in both modes and holds it to sign-off's targets. The hand-off SPEF and the timing models are made
with the bound as well.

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
                                        corner's libraries, constraints read without driving cells,
                                        then padded to the block's own slack at the budgeted ports
                                        (scripts/pad_model.tcl, below)
orangite_mud_fast.lib        yes        as the slow one, at the fast corner
===========================  =========  ==============================================================

The models and the SDC are written from the libraries that sign-off reads: the kit's standard-cell Liberty,
revision 0.1.4, and the kit's SRAM views (characterized at -55 C for the fast corner). The SDC names
registers inside the block as the references of its budgets, so it records the budgets and serves the
block's own timing, and the chip times the block through the models. The committed views are run r8's:
its abstract equals the one committed since run r3 word for word, its SDC differs from r7's only in the
registers whose clock pins the budgets count from (the registers nearest each clock's mean arrival), and
its padded models replaced r7's.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` times the block without its 5% derates and leaves out the clock-gating checks, so its
arcs alone show the chip more slack at the inputs than the block has. At the slow corner the sample inputs,
for example, would keep 1.089 ns of setup slack against the block's own 0.813 ns, because the block's worst
path from them ends at a clock gate's enable. ``make views`` therefore pads each model in its own corner's
session, in three steps:

#. The block is timed again as ``make check-ports`` times it, with constraints/func.sdc, its derates and
   the neighbours' driving cells, at each edge of every budgeted port. Outputs are timed at each load of the
   model's tables and at the budget's own 10 fF.
#. A second session reads that corner's model alone and times it as ``make check-views`` does
   (scripts/model_timing.tcl), at the same ports, edges and loads.
#. Where the model shows more slack than the block, its setup or hold constraint is raised by the
   difference, rounded up to the Liberty's 10 fs step. An output that needs padding gets two
   clock-to-output arcs: the late one raised for setup and the early one lowered for hold, since the
   derates widen the block's spread between its latest and earliest output. A timer takes the later of the
   two for setup and the earlier for hold.

An arc is never made faster than ``write_timing_model`` wrote it. At every edge of every budgeted port, and
at each load that was timed, the padded model then shows at most the block's own slack. The unpadded model,
the block's figures and the constraints used are kept in build/orangite_mud/model_padding_slow/ and
model_padding_fast/. No figure of the padding is typed in, so the models follow the block when it is
extracted again (with its metal fill, for example).

The chip should note four points:

* OpenSTA merges two timing groups that differ in their tables alone, so each early arc carries
  ``sdf_cond : "1'b1"``, a condition that always holds. A timer that merges parallel arcs in some other way
  must be checked on one output, ``apb_ready`` for example, before the models are used for hold.
* The arcs already hold the block's derates. A chip that derates the block's instance as well counts them
  twice, which errs on the safe side.
* The input constraints are scalar and hold for the SDC view's ``sg13g2_buf_4`` driver. A weaker driver
  gives a slower edge into the block's first cell, which the models do not show.
* An output is padded exactly at its table's loads and at 10 fF, and in between the padding is
  interpolated. The scan and reset ports carry ``write_timing_model``'s arcs unchanged, since the models
  cover the functional mode only and those ports have no budget for the chip.

Views tried as the chip uses them
---------------------------------

``make check-views`` reads the committed abstract and both models into OpenROAD, links a top with one
instance of the block, and places it at the origin of a die of the block's size. It holds the pins to the
table above, the supply pins to TopMetal1 alone, and the abstract to nothing on TopMetal2. It then times the
sample, symbol and APB ports through each model against the SDC view's budgets, with propagated clocks
driven as the SDC view drives them and the neighbours' registers clocked later by the middle of the model's
insertion delay. Each group's worst setup and hold slack is compared with the block's own from
``make check-ports`` (build/orangite_mud/logs/port_slack_slow.log and port_slack_fast.log), at the 1 ps to
which that script prints them, and the check fails where a model shows more. Last, it compares the
insertion delay with the skew script's output, to 0.1 ns for the figures and to 0.02 ns for their spread. It
fails on any mismatch. On run r3's views, with the die figures of an earlier version of these notes, it
failed once:

::

  check_views: FAIL the abstract is 3600.48 x 1047.06 um, against the notes' 3627.84 x 1058.40 um

With ``smp_valid`` moved to x = 900 um in a copy of r4's abstract, it fails on the pins:

::

  check_views: FAIL pin smp_valid is on the south edge, Metal2, at x = 900.12 um, against south, Metal2, x 10 to 700 um
  check_views: FAIL the south edge's pin order departs from the table at position 1: smp_first where the table has smp_valid
  check_views: FAIL, 2 mismatches

On r5's views with the models as ``write_timing_model`` wrote them, without padding, it fails on the slack at
both corners, 14 times in all, for example:

::

  check_views: FAIL slow sample_inputs: the model's setup slack 0.832 ns exceeds the block's own 0.583 ns at u_block/smp_valid
  check_views: FAIL slow sample_inputs: the model's hold slack 0.795 ns exceeds the block's own 0.508 ns at u_block/smp_data[20]
  check_views: FAIL slow apb_outputs: the model's hold slack 0.463 ns exceeds the block's own 0.455 ns at apb_rdata[22]
  check_views: FAIL fast sample_inputs: the model's hold slack 0.280 ns exceeds the block's own 0.129 ns at u_block/smp_data[20]
  check_views: FAIL, 14 mismatches

With the padded models of run r8, the filled block of release 1.2, it reads:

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
  check_views: slow clk  at the pin after 0.343 ns, in the block 2.182 to 2.670 ns more, neighbours at 2.769 ns
  check_views: slow pclk at the pin after 0.150 ns, in the block 0.701 to 0.745 ns more, neighbours at 0.873 ns
  check_views: slow sample_inputs   50 ports, setup slack 0.813 ns, hold slack 0.392 ns, block's own 0.813 and 0.392 ns
  check_views: slow sample_ready     1 ports, setup slack 3.377 ns, hold slack 1.085 ns, block's own 3.403 and 1.209 ns
  check_views: slow symbol_outputs  17 ports, setup slack 3.531 ns, hold slack 0.467 ns, block's own 3.628 and 0.571 ns
  check_views: slow symbol_ready     1 ports, setup slack 2.778 ns, hold slack 0.623 ns, block's own 2.778 and 0.623 ns
  check_views: slow apb_inputs      47 ports, setup slack 7.403 ns, hold slack 0.218 ns, block's own 7.403 and 0.218 ns
  check_views: slow apb_outputs     35 ports, setup slack 8.404 ns, hold slack 0.458 ns, block's own 8.429 and 0.459 ns
  check_views: slow clk insertion delay with the driver and derates: models 2.399 to 3.163 ns, skew script 2.467 to 3.245 ns
  check_views: fast clk  at the pin after 0.119 ns, in the block 0.996 to 1.245 ns more, neighbours at 1.240 ns
  check_views: fast pclk at the pin after 0.057 ns, in the block 0.313 to 0.377 ns more, neighbours at 0.402 ns
  check_views: fast sample_inputs   50 ports, setup slack 3.373 ns, hold slack 0.110 ns, block's own 3.373 and 0.110 ns
  check_views: fast sample_ready     1 ports, setup slack 2.148 ns, hold slack 0.351 ns, block's own 4.390 and 0.402 ns
  check_views: fast symbol_outputs  17 ports, setup slack 4.133 ns, hold slack 0.158 ns, block's own 4.180 and 0.203 ns
  check_views: fast symbol_ready     1 ports, setup slack 3.796 ns, hold slack 0.215 ns, block's own 3.796 and 0.215 ns
  check_views: fast apb_inputs      47 ports, setup slack 8.617 ns, hold slack 0.064 ns, block's own 8.617 and 0.064 ns
  check_views: fast apb_outputs     35 ports, setup slack 9.006 ns, hold slack 0.164 ns, block's own 9.013 and 0.164 ns
  check_views: fast clk insertion delay with the driver and derates: models 1.060 to 1.432 ns, skew script 1.054 to 1.429 ns
  check_views: PASS

The first table gives each group's worst setup and hold slack from run r5's routed block, without metal fill:
the block's own (``make check-ports``), r5's committed models as ``write_timing_model`` wrote them, and the
padded models, both timed by ``make check-views``. The second gives r8's filled block and its padded models,
which are the committed ones.

==================  ======  ===============  ==================  ==================
ports               corner  block's own      unpadded models     padded models
==================  ======  ===============  ==================  ==================
sample inputs       slow    0.583, 0.508 ns  0.832, 0.795 ns     0.583, 0.508 ns
``sym_ready``       slow    2.852, 0.532 ns  3.017, 0.820 ns     2.852, 0.532 ns
APB inputs          slow    7.282, 0.708 ns  7.413, 0.791 ns     7.282, 0.708 ns
``smp_ready``       slow    2.947, 1.592 ns  2.943, 1.488 ns     2.936, 1.488 ns
symbol outputs      slow    3.755, 0.528 ns  3.691, 0.382 ns     3.691, 0.382 ns
APB outputs         slow    8.564, 0.455 ns  8.543, 0.463 ns     8.543, 0.455 ns
sample inputs       fast    3.325, 0.129 ns  3.401, 0.280 ns     3.325, 0.129 ns
``sym_ready``       fast    3.815, 0.175 ns  3.873, 0.329 ns     3.815, 0.175 ns
APB inputs          fast    8.576, 0.226 ns  8.626, 0.263 ns     8.576, 0.226 ns
``smp_ready``       fast    4.207, 0.556 ns  4.205, 0.489 ns     4.203, 0.489 ns
symbol outputs      fast    4.229, 0.183 ns  4.206, 0.104 ns     4.206, 0.104 ns
APB outputs         fast    9.078, 0.153 ns  9.062, 0.159 ns     9.062, 0.153 ns
==================  ======  ===============  ==================  ==================

==================  ======  ===============  ==================
ports               corner  r8 block's own   r8 padded models
==================  ======  ===============  ==================
sample inputs       slow    0.813, 0.392 ns  0.813, 0.392 ns
``sym_ready``       slow    2.778, 0.623 ns  2.778, 0.623 ns
APB inputs          slow    7.403, 0.218 ns  7.403, 0.218 ns
``smp_ready``       slow    3.403, 1.209 ns  3.377, 1.085 ns
symbol outputs      slow    3.628, 0.571 ns  3.531, 0.467 ns
APB outputs         slow    8.429, 0.459 ns  8.404, 0.458 ns
sample inputs       fast    3.373, 0.110 ns  3.373, 0.110 ns
``sym_ready``       fast    3.796, 0.215 ns  3.796, 0.215 ns
APB inputs          fast    8.617, 0.064 ns  8.617, 0.064 ns
``smp_ready``       fast    4.390, 0.402 ns  2.148, 0.351 ns
symbol outputs      fast    4.180, 0.203 ns  4.133, 0.158 ns
APB outputs         fast    9.013, 0.164 ns  9.006, 0.164 ns
==================  ======  ===============  ==================

On r6 to r8 the fast model's ``smp_ready`` shows 2.2 to 2.4 ns less setup slack than the block. The cause was not
traced; the model errs on the safe side there.

The unpadded models' extra slack at the inputs comes from the derates they leave out and from the clock gates:
in r8 the block's worst setup paths from the sample inputs and from the APB inputs end at a clock gate's
enable at both corners (``u_writer.gen_slot[2].u_slot_gate`` and ``u_apb.u_hold_gate``). In r8's padding step
(``make views``), each input group's worst slack in the unpadded models exceeded the block's by up to
0.276 ns for setup and 0.245 ns for hold, and at the APB outputs the hold slack by 4 ps (slow) and 3 ps
(fast). The padded models show the block's own slack wherever the unpadded ones showed more. Where the
unpadded ones showed less, as at the symbol outputs and at ``smp_ready`` at slow, the padded ones do as well.
The chip can therefore spend the models' slack as it stands, provided it holds the neighbours to the budgets.

Two findings come from run r5 and were not repeated on r8. With the derates taken out of a copy of
constraints/func.sdc, the block's hold slack at the inputs came within 0.04 ns of the unpadded models' at both
corners. ``smp_ready`` lost 7 ps of setup slack to the padding at slow and 2 ps at fast, because its padding at
the table's lightest load is interpolated up to the budget's 10 fF; in r8 its padded setup slack at slow,
3.377 ns, is the unpadded model's.

``make check-ports`` fails where a group misses setup or hold. On r5, with the sample inputs' maximum delay
raised from 3.5 to 4.2 ns in a copy of the constraints, it stopped at slow with
``port_slack: FAIL, slow sample_inputs: setup slack -0.117 ns``.

What was not checked
--------------------

The abstract has no antenna values, so the chip's nets into the block's pins need antenna protection of their
own. Sign-off's DRC leaves density out, and it leaves the SRAMs' insides to the kit. Its own density option
stays off, because the kit's density deck would hold the block to the global TopMetal2 minimum, and TopMetal2
belongs to the chip. ``make density`` runs that deck instead and judges the block's own layers
(scripts/check_density.py, above).

The kit's DRC deck, run in full on r5's GDS with the Activ fill (3 h 29 min for its extra rules on one
thread), marks nothing on the fill and 7,424 off-grid vertices of Metal1 pin shapes (metal1_pin_Offgrid),
which sign-off's DRC does not report. Every one lies in the kit's SRAM layouts. They come from one shape, the
0.6 um square ``VDD!`` pin on the Metal1 pin layer (8/2) in the bit-line driver cell
``RM_IHPSG13_1P_BLDRV``, drawn from x = 0.001 to 0.601 um, so its four corners are 1 nm off the 5 nm grid.
Each column of a macro has one driver: 256 in each 64-bit macro and 64 in the 256 by 16. The six 512 by 64
macros give 6,144 markers, the 64 by 64 gives 1,024 (at y = 1,004.96 and 1,005.56 um in the block, for example
at x = 1,019.96 um) and the 256 by 16 gives 256 (at y = 95.92 and 96.52 um). The kit's own GDS files of the
three macros, read alone, give the same counts, and the standard cells, the DEF pins, the routing and the
fill give none. Each pin square lies on drawn Metal1 (8/0), which is on the grid, so the masks are not
affected. The macros are used as the kit delivers them.

No typical-corner model is delivered, and the SPEF files scale one nominal extraction rather than extract at
RC corners. The views were read by OpenROAD only, and the skew script does
not measure ``pclk``, so its insertion delay rests on the models alone.
