r1: the first full pass and sign-off run
========================================

``make gds`` built the block from a fresh floorplan to a filled GDS (flow stages of commit "Back end: scan
chains, clock tree, ..."), and ``signoff run signoff/orangite_mud.toml`` then ran every check on it. The
flow's own figures on the way:

====================  ==========  ====================================================================
stage                 time        result
====================  ==========  ====================================================================
scan stitch           84 s        8 clk chains of 880 or 881 flops, 1 pclk chain of 87
clock tree            200 s       skew 0.322 ns at slow, 0.447 ns at fast; 1,571 hold buffers
global route          245 s       no overflow on Metal1 to Metal5, 21% usage; antennas 107 to 0
detailed route        1,959 s     25,837 markers after the first pass, none at the end; 28 antenna nets
antenna repair        989 s       two rounds of diodes and rerouting, no antenna and no marker left
fill and GDS          3 min       GDS reads back with top cell orangite_mud, 3,628.8 x 1,054.6 um
====================  ==========  ====================================================================

Sign-off passed: lock, design, bench, coverage (100% of lines and branches), mutants, gatesim (synthesis
and final netlists, three random starts and all ones), size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, parasitics, corners, sdc, constrained, exceptions and lvs (every
pin of every instance on its net, the kit's SRAMs as black boxes). The DRC deck ran in six parts on the
3.8 mm2 die and had not finished when the session ended, 31 minutes in; the three parts that had
finished found no marker. Failing:

::

  fail setup/func/slow_1p08V_125C: -0.68225 ns (at least 0), u_window.even_lower_q_reg/Q to
       gen_lane[4].u_lane.window_q[83]_reg/D; 40 of 15046 endpoints miss, by 11.04 ns in all
  fail hold/func/slow_1p08V_125C: -0.13833 ns (at least 0), u_residual.gen_odd[2].write_data_q[63]_reg/Q
       to u_residual.gen_odd[2].u_sram.u_macro/A_DIN[63]; 7 of 14997 endpoints miss
  fail drop/VDD: 5.8462 % (at most 3), 70.2 mV at sg13g2_tiehi_shared_1467 (3574.21, 831.483)

and the electrical and clock-slew items that run r0 showed (signoff/pending has each figure). The own
skew script reads 0.627 ns at slow after routing, against 0.6 ns, and 0.212 ns at fast. The scan check
shifts a pattern through all nine chains of the final netlist.

Diagnosis and the fixes that follow:

- Setup, the window group and the slew misses have one cause. ``u_window.even_lower_q`` and the rotation
  select each drive about 360 mux inputs over the channel, and the buffer tree on them takes the margin
  that the window path itself keeps (+3.3 ns at placement). The next RTL change copies the select
  registers for each group of lanes. The lane 0 adder tree (``chips_q`` to ``tree_i``) is the next path.
- Hold at the macros' data-in pins needs padding after routing, as an ECO stage on the routed database.
- The VDD drop is local: the average drop is 0.4 mV, and the worst point is a row piece at the east end
  below the odd bank's halo, which the Metal5 straps along the strip do not reach. The grid needs a strap
  or a rail connection there.
- The skew miss comes from the tree builder balancing 111 ungated flops against the gated branches with
  a chain of 22 delay buffers, which came out late after extraction.
- Gated clock roots drive 32 sinks, since the cluster limit of 8 binds only the leaves.

The figures rest on the kit's SRAM Liberty views at slow and fast, which are the macros' own timing. The
routed timing in the flow used nominal RC, while sign-off's slow and fast corners scale it by 1.12 and 0.88,
which is why sign-off's setup (-0.682 ns) is worse than the flow's (-0.439 ns).
