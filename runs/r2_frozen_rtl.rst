r2: the frozen RTL through routing, repair and sign-off
======================================================

Run r1 called for one RTL change and several flow changes. The bank-order and rotation selects of the window
network were copied per sample (8 and 15 copies), which took the worst select net from about 360 mux inputs
to 48. The flow then got a rail check in the grid stage and halos that end short of a row edge (the VDD drop
of r1), clock buffers split to a fan-out of 8 (r1's four gated roots of 16 and 32), timing that reads the
block as sign-off does, and repair rounds on the routed block (flow/eco.tcl). We ran ``make gds`` from
synthesis and then ``signoff run`` on the result.

Correlation came first. On r1's routed block the flow had read 0.24 ns more setup slack than sign-off, because
it read its SPEF once for both corners, extracted with a tenth of the LEF's cut resistance, and did not scale
capacitance as sign-off's corners do (1.12 at slow, 0.88 at fast, in the C_UNIT of its SPEF files). With
those three fixed, the flow read sign-off's figures exactly on r1:

::

  Timing routed, extracted slow: setup WNS -0.682 ns, TNS -11.041 ns, hold WNS -0.138 ns, TNS -0.338 ns
  Timing routed, extracted fast: setup WNS 3.309 ns, TNS 0.000 ns, hold WNS -0.055 ns, TNS -0.289 ns
  Electrical routed, extracted: 26 slew, 9 capacitance, 8 fan-out violations

The flow's cells are timed with the platform's Liberty, which sign-off reads. The kit's own revision of it
gave 0.26 ns less slack on r1's worst path (-0.838 against -0.582 ns, one corner loaded, sign-off's SPEF), so
the block is not closed against the kit's revision.

Stages
------

====================  ==========  ====================================================================
stage                 time        result
====================  ==========  ====================================================================
synthesis             47 s        43,866 cells, 7,250 flops of which 128 are select copies
floorplan to placed   4.5 min     46.0% at the frozen outline, no setup miss at placement
scan stitch           79 s        8 clk chains and 1 pclk chain
clock tree            147 s       3 root buffers split; skew 0.407 ns at slow on placement estimates
global route          371 s       no overflow, 21.5% of Metal1 to Metal5 used
detailed route        1,980 s     no marker after 5 passes
antenna repair        1,002 s     28 nets, then 1, then none
repair, round 1       1,286 s     57 ports buffered, 174 cells added, no marker after rerouting
repair, round 2       1,187 s     2 cells added
repair, round 3       578 s       one window mux given a stronger cell
fill and GDS          4 min       GDS reads back, 3,627.84 x 1,058.40 um
====================  ==========  ====================================================================

The repair rounds each start from a fresh extraction of the previous one:

==========  ==============  ==============  =============  ============================
round       setup at slow   hold at slow    hold at fast   slew, capacitance, fan-out
==========  ==============  ==============  =============  ============================
1, before   -0.964 ns       -0.105 ns       -0.045 ns      42, 12, 6
2, before   -0.146 ns       +0.102 ns       +0.037 ns      0, 1, 0
3, before   +0.036 ns       +0.102 ns       +0.050 ns      0, 1, 0
final       +0.036 ns       +0.102 ns       +0.050 ns      0, 0, 0
==========  ==============  ==============  =============  ============================

Before the first round, the misses were almost all on the window samples' long nets to the lanes. The
first round also buffered 57 ports that met logic with no buffer between, which sign-off checks. The
repairs time the nets that they create by estimate, so the first round left one path (the channel-estimate
SRAM's read data to ``u_apb.core_rdata[0]``, through a buffer that repair_design had placed over the
macro) at -0.146 ns, and the second round closed it. The third round's driver upsizing was added to the
stage after the first two rounds had run, so a build from the checkout runs it in every round.

Results
-------

``signoff run signoff/orangite_mud.toml --record`` on the final block:

::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed, 1325 s
  PASS  drc          3 of 3 items passed, 5310 s
  SIGNOFF PASS orangite_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================  ==========================  ==========================  ==========================
figure                    slow (1.08 V, 125 C)        typical (1.2 V, 25 C)       fast (1.32 V, -40 C)
========================  ==========================  ==========================  ==========================
setup WNS, ``func``       +0.036 ns                   +2.439 ns                   +3.356 ns
setup WNS, ``shift``      +12.18 ns                   +15.10 ns                   +16.78 ns
hold WNS, both modes      +0.102 ns                   +0.077 ns                   +0.050 ns
clk skew (own script)     0.492 ns                    0.275 ns                    0.195 ns
clk insertion delay       2.77 to 3.26 ns             1.79 to 2.07 ns             1.24 to 1.44 ns
========================  ==========================  ==========================  ==========================

No path misses, so every TNS is 0. Skew and insertion delay are the same in both modes. The worst setup
paths at slow are the NCO's cosine into the regenerator's multiply (+0.036 ns), the combiner's derotation
(+0.037 ns) and lane 4's adder tree (+0.041 ns), and the window group keeps +1.138 ns
(scripts/window_slack.tcl). The static drop is
0.11% on VDD and 0.06% on VSS, fed at the 240 crossings of each net with the chip's assumed TopMetal2 straps,
and the block draws 77.6 mW at typical with the workload's activity. The scan check shifts through all nine
chains (7,250 flops). The routed block has 53,548 cells besides fill, 119 of them antenna diodes, at 53.7%.

What failed or did not run
--------------------------

Nothing failed. The run took 89 minutes, most of it in the DRC deck (88 minutes for its well and active
part on this flat die), and the deck leaves density unchecked and the SRAMs' insides to the kit. ``record``
wrote runs/signoff.csv and so compared nothing; later runs are held to it. The first antenna stage of this
run was stopped by an edit to its script while it ran, and was run again from the routed database. The flow
was not rebuilt from a clean checkout after the last changes to the repair stage, so a fresh build runs the
driver upsizing in all three rounds where this run had it in the third only.
