r3: six lanes, the kit's Liberty, from an empty build folder
============================================================

Run r3 is the block at 6 lanes with staggered windows, timed everywhere with the kit's standard-cell
Liberty (revision 0.1.4). It was built by ``make gds`` on 8 threads from a copy of the committed tree in an
empty build folder, and then signed off. On r2's database the kit's Liberty read -0.325 ns at slow in
sign-off (against +0.036 ns with the platform's 0.1.3), on the NCO cosine into the regenerator's multiply,
the combiner's derotation and two lanes' adder trees.

Two trials came first. Trial r3a ran the 6-lane RTL of commit 1423776, which had the regenerator and
combiner re-pipelined. It read -0.588 ns at global route and -0.516 ns once routed and extracted, on the
combiner's 34-bit accumulate (a three-operand add), its derotation sum and the lanes' energy add. We split
those adds across a register each and registered |I| + |Q| in the lanes. Trial r3b, on that RTL, read
+0.014 ns after the tree's repair, with every lane's adder tree and the combiner's derotation products as
the slowest paths:

::

  gen_lane[2].u_lane.gen_sign[5].negate_i_q_reg -> buf_8 -> buf_2 -> xnor2 ... -> tree_i[14]    +0.014 ns
  u_combiner.input_cosine[2]_reg -> buf_1 -> buf_2 -> buf_1 -> buf_1 -> ... -> q_cosine_low[18] +0.085 ns

The sign select and its buffer tree sat in front of the adder tree, and one phasor bit fed 32 partial
products. A sample is now inverted as it enters the lane input register, and the combiner registers each
operand once for each product pair. That RTL (commit feca60e) was frozen with the outline derived from it,
and r3 ran it.

Stages
------

====================  ==========  ====================================================================
stage                 time        result
====================  ==========  ====================================================================
synthesis             40 s        41,122 cells, 39,632 without synthesis buffers (0.705 mm2)
floorplan to placed   5 min       45.9% at the outline; 152 port buffers at their pins; every port
                                  budget met in both modes; setup +0.216 ns at slow, window +0.999 ns
scan stitch           97 s        8 clk chains and 1 pclk chain
clock tree            226 s       setup +0.026 ns and hold +0.052 ns at slow after repair
global route          439 s       no overflow, 22.5% used; setup -0.143 ns at slow after hold repair
detailed route        2,740 s     no marker
antenna repair        1,184 s     23 nets, then none
repair, round 1       2,860 s     3 clock leaves split, 24 buffers, 337 cells in all, one antenna pass
repair, round 2       1,785 s     the SRAM output buffered at its pin, 12 cells, one antenna pass
repair, round 3       116 s       nothing to repair, database passed through
fill and GDS          3 min       GDS reads back, 3,600.48 x 1,047.06 um
====================  ==========  ====================================================================

The global-route stage stopped once, when the incremental reroute after hold repair met congestion
(GRT-0116) with no overflow left to show. The hold buffers are now routed by a second full global route,
and the run went on from that stage.

The repair rounds each start from a fresh extraction of the previous one:

==========  ==============  ==============  =============  ============================
round       setup at slow   hold at slow    hold at fast   slew, capacitance, fan-out
==========  ==============  ==============  =============  ============================
1, before   -1.322 ns       -0.203 ns       -0.147 ns      2, 10, 10
1, after    +0.079 ns       +0.170 ns       +0.050 ns      2, 2, 0
2, before   +0.009 ns       +0.047 ns       -0.015 ns      0, 1, 3
2, after    +0.131 ns       +0.169 ns       +0.050 ns      0, 1, 0
3, before   +0.013 ns       +0.169 ns       +0.048 ns      0, 0, 0
==========  ==============  ==============  =============  ============================

The "after" rows time the repaired cells with wire-load estimates before they are routed, and each "before"
row is the next extraction. The capacitance left after round 2's repair is the buffered SRAM net, still
timed with the old extraction.

The first extraction read -1.322 ns at slow, on the window group: ``u_window.gen_order[1].even_lower_q``
drove 0.33 pF with a 2.1 ns slew, and a bank-order mux 0.36 pF, nets that the global route had put at about
a third of that. repair_design buffered them in round 1. Round 1 also left one SRAM output,
``u_estimates.u_macro/A_DOUT[3]``, at 0.07 pF against its 0.06 pF limit, which repair_design does not
buffer. The repair stage now puts a buffer at such a pin, and round 2 was run again with it.

Checks
------

The final stage's extraction read the same slack as sign-off: +0.013 ns setup and +0.169 ns hold at slow,
+0.048 ns hold at fast. The worst setup path is in the window group, from
``u_window.gen_order[0].even_lower_q`` to ``gen_lane[4].u_lane.window_q[53]``, which had +0.999 ns at
placement. On that path a bank-order copy drives its mux selects through four small buffers (2.6 ns), and
the bank-order mux and the rotation AND-OR that follow are a ``sg13g2_mux2_1`` and a ``sg13g2_and4_1``
driving 0.27 and 0.28 pF across the channel (1.3 and 1.5 ns). The repair rounds stop at a 30 ps target, so
they left these cells small; upsizing them is the next margin to take. The own checks after the GDS (run one by one, each with ``make``) gave:

::

  check_scan: PASS, 9 chains, 7156 scan flops
  clock_skew slow: FAIL, skew over 0.600 ns in west 0.706 ns, middle 0.644 ns, all 0.706 ns
  clock_skew typ: PASS, skew within 0.600 ns in every third and over all sinks
  clock_skew fast: PASS, skew within 0.600 ns in every third and over all sinks
  window_slack: PASS, the window group meets setup with 0.013 ns to spare
  check_views: PASS
  check_floorplan: pass

The skew is the tree builder's H-tree after routing and three repair rounds. At slow the arrivals run from
2.594 ns (``u_picker.energy_history[21]``) to 3.300 ns (``u_scheduler.user[3]``), both in the west flank,
and 325 sinks lie more than 0.6 ns after the earliest. The same tree read 0.473 ns at slow on placement
estimates in a trial, so routing and repair added about 0.23 ns. Grouped by unit, the spread lies inside
the units as much as between them (u_picker 2.594 to 3.225 ns, u_combiner 2.700 to 3.287 ns, u_apb 3.019
to 3.282 ns at slow), which points at the gated subtrees, which the tree builder balances against the
ungated ones only coarsely. A delay buffer on the early leaves, or a tree built with the gates' subtrees
balanced, is the next step. The skew stays open in signoff/pending.

Sign-off
--------

``signoff run signoff/orangite_mud.toml --record`` ran on r3 after ``make views`` (the whole run
took 90 minutes, 84 of them DRC), and the own checks above ran beside it. The first sign-off run stopped
on the drop check, whose feed points were still the 8-lane outline's (a VDD point at x = 3,603.08 um);
``make power-sources`` wrote them for r3's grid and the run was started again. Its verdict is SIGNOFF FAIL,
29 checks passing and one failing:

::

  FAIL  drc          3 of 4 items passed, 5057 s
        fail rule/TV1.a: 16 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (275.42, 1035.53) ...
  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed

The 16 cuts are 0.42 by 0.81 um, four at the north end of each ``VDD`` TopMetal1 strap at x = 49.9, 125.5,
201.1 and 276.7 um, where the grid's topmost Metal5 strap meets the core edge of the new outline. r2's
outline had none. The grid stage needs a fix there and the block a run from that stage, which this session
did not make; signoff/pending lists the rule.

==================  ========================================================
figure              r3 sign-off
==================  ========================================================
setup WNS, func     +0.013 ns slow, +2.379 typical, +3.357 fast
setup WNS, shift    +12.07 ns slow, +15.08 typical, +16.81 fast
hold WNS            +0.169 ns slow, +0.098 typical, +0.048 fast, both modes
static drop         VDD 0.06% (0.75 mV), VSS 0.06% (0.73 mV)
power               79.8 mW at typical with the workload's activity
cells               41,114 in sign-off's count of synthesis, 50,715 routed
==================  ========================================================
