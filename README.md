# Orangite-MUD

Orangite-MUD is the multiuser spread-spectrum detector of the underwater acoustic gateway modem. It takes a
frame of 8,192 complex samples from the receive front end, searches up to 16 users' Gold codes over 256
delays with six correlator lanes, keeps four paths per user, and detects the users strongest first,
subtracting each one's regenerated signal before the next (successive interference cancellation). It is
one flat block in IHP SG13G2 with eight SRAM macros, clocked at 115 MHz, with an APB3 register interface on
its own 50 MHz clock.

![Routed block, 3,600 x 1,047 um](doc/images/routed.png)

The picture is the routed block of run `r4` (make picture), with Metal4 (yellow-green, north to south) and
Metal5 (red, along the strip) and without the power grid. The registers and macros are coloured by unit:
lanes green, window network yellow, combiner cyan, path picker magenta, regenerator red, residual banks and
sample writer dark green, code store, channel estimates and NCO dark purple, scheduler and APB blue. The
residual banks' SRAMs lie along the south (even) and north (odd) edges of the east two thirds, with the lanes
in the channel between them and the window registers along the banks. The west flank holds the control, the
combiner, the regenerator, the code memory (south) and the channel estimates (north).
doc/images/placed.png shows the same run's placement in the same colours.

**Release 1.0, signed off, is commit e060eab.** Run `r5` built it as the release is defined: one `make
signoff` on 8 threads from a clean checkout of that commit, in an empty build folder, with nothing changed
while it ran (5 hours 3 minutes). `signoff run signoff/orangite_mud.toml --record` gives SIGNOFF PASS (29
checks pass, and lock, frozen, levels, faults and record have nothing to judge), and every own check that
make signoff runs passes (scan shift, clock skew and insertion delay in each third of the strip at every
corner in both modes, the window group's slack, the views check, the four-state run and the floorplan
check). `signoff run signoff/orangite_mud.toml --release` on the same build also gives SIGNOFF PASS (30
checks pass, the record's among them), and `signoff lock` in a working copy of the commit gives LOCK PASS.
signoff/pending is empty. r5's netlists, GDS, views and record equal those of run `r4`, which first gave
these figures from a tree that took later scripts during its run (runs/r4_release.rst, runs/r5_release.rst).
The later commits add checks and trials (`make check-ports`, `make density`, `make fill-trial`), a GDS stage
that keeps a DEF's fill cell, and documents; they were run on r5's build and are not part of release 1.0.
The RTL is frozen at 6 lanes, and so is the outline: a die of 3,600.48 by 1,047.06 um (3.77 mm2) around a core of 3,580.32 by 1,024.38 um
(doc/spec.rst, Floorplan). Every cell is timed with the kit's
standard-cell Liberty (revision 0.1.4), in the flow, in sign-off and in the hand-off models, which views/
holds for the chip (doc/integration.rst).

## Targets and results

The run column names run `r5`, commit e060eab, whose figures equal run `r4`'s.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, kit Liberty 0.1.4 | setup met: WNS +0.101 ns at slow, +2.356 ns at typical, +3.325 ns at fast in `func`; +11.99 ns at slow in `shift`; TNS 0 | `r5` sign-off |
| hold, slow and fast | met | met: WNS +0.145 ns at slow, +0.091 ns at typical, +0.050 ns at fast, alike in both modes; TNS 0 | `r5` sign-off |
| window path group | met with no exception | +0.117 ns after routing (u_window.gen_order[0].even_lower_q to lane 4); the block's worst setup path, +0.101 ns, is a clock-gating check | `r5`, scripts/window_slack.tcl |
| clock skew | 0.6 ns over every clk sink, along the strip | met at every corner: 0.462 ns at slow over all sinks (west 0.447, middle 0.444, east 0.447 ns), 0.321 ns at typical (0.276, 0.318, 0.321), 0.254 ns at fast (0.188, 0.246, 0.254); alike in both modes | `r5`, scripts/clock_skew.tcl |
| clock insertion delay | as low as the skew allows | 2.836 to 3.298 ns at slow (mean 2.979), 1.831 to 2.153 ns at typical, 1.262 to 1.516 ns at fast | `r5`, scripts/clock_skew.tcl |
| electrical | Liberty and SDC slew, capacitance, fan-out 8 | no violation at any corner; every switching port buffered at its pin from placement on | `r5` sign-off |
| port budgets | the interface's input and output delays | met at placement, after the tree and at global route in the flow, and after routing in sign-off, in both modes | `r5`, flow reports and sign-off |
| static IR drop | 3% per rail | VDD 0.063% (0.756 mV), VSS 0.061% (0.728 mV), fed at 235 and 240 crossings | `r5` sign-off |
| power | with the workload's activity | 79.9 mW at typical (64.4 mW internal, 15.5 mW switching, 0.02 mW leakage) | `r5` sign-off |
| routing | Metal1 to Metal5, clean | no overflow, no router marker, no antenna, nothing on TopMetal2 | `r5` |
| DRC and LVS | clean, no waiver | DRC clean on the kit's deck with its extra rules (SRAMs as black boxes); LVS clean, 12 of 12. Density is left out of that deck, and the kit's density deck fails its minimums on the unfilled block (`make density`) | `r5` sign-off; density own |
| scan | 9 chains, none mixing clocks | 8 clk chains of 883 or 884 flops, 1 pclk chain of 87; shift check passes | `r5`, scripts/check_scan.py |
| equivalence | final netlist equal to synthesis and RTL | passes (equiv, rtl) | `r5` sign-off |
| search time, 6 lanes | at most 2,806 cycles | 2,798 cycles (`FIGURE search_cycles`), in every frame | bench |
| frame time, 4 users | about 47,000 cycles | 46,903 cycles (`FIGURE frame_cycles`) | bench `workload` |
| soft symbols | bit-exact with the model on a two-frame run with 4 users | all 12 bench runs pass | `r5` sign-off |
| coverage | 90% of lines and branches | 100% of lines (977) and branches (373) | signoff `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20; the 4 survivors change nothing at the ports (runs/b3_survivors.rst) | signoff `mutants` |
| placed cells | about 31,000 (locked ceiling 62,000) | 41,122 after synthesis, 44,372 placed, 50,681 routed (122 antenna diodes, 42 clock-gate balance buffers, fill cells not counted) | `r5` |
| utilization | 46% at the start | 45.9% at the floorplan, 54% routed with the tree, repairs and diodes | `r5` |
| hand-off views | LEF, models at slow and fast, SDC, rebuilt | views/, held to a fresh build by sign-off's `rebuilt`; make check-views passes | `r5` |
| residual read-modify-write | at most 6 cycles, odd | 5 cycles by construction, RTL assertion on the hazard | RTL |
| control outputs after reset | never unknown | no unknown value in the four-state run | scripts/four_state.sh |

These weaknesses are known. The setup margin at slow is 0.101 ns, on a lane's window-gate enable from the
scheduler's step register. The skew is met by buffers ahead of the early clock gates, added on the routed
block, rather than by the tree builder. The clock tree is the tree builder's H-tree and not the eight-tap
trunk of the architecture. The bench sees the pass lengths only through SEARCH_CYCLES, which it holds to the
exact 2,798 cycles. The grid check finds each rail's vias on Metal1 and does not follow each stack up to
TopMetal1. The sign-off DRC leaves density out, and the SRAMs are black boxes in DRC and LVS. The block holds no
metal or Activ fill, and the kit's density deck (`make density`) on r4's GDS fails the minimum densities:
Activ 32.05% and Metal1 to Metal5 14.70 to 26.55% against 35%, TopMetal1 10.33% against 25%. A fill tried on
r4's database (`make fill-trial`) raises Metal1 to Metal5 to 22.67 to 33.40%, and when the fill is extracted
tied to VSS, as a bound, setup at slow falls to -0.080 ns. The block is not yet closed with fill, and the chip
must not fill over it without timing it (doc/integration.rst, What was not checked). The feed
points for the drop check are written by `make power-sources` and not by the flow, so a grid change needs
that target run by hand. Placed cells are 50,681 against the planned 31,000, inside the locked ceiling of
62,000. The hand-off models carry no on-chip variation and leave out clock-gating checks, so at the inputs they
show more slack than the block's own timing, up to 0.15 ns of hold at fast (doc/integration.rst, Views tried
as the chip uses them).

## Building and testing

The tools are those installed on the machine: Yosys with read_slang, OpenROAD, Verilator 5, KLayout, and
the sign-off command `signoff`, which is the project's sign-off and which the project needs but does not
contain. The IHP SG13G2 kit is read from `$PDK_ROOT`. Python scripts run under `/usr/bin/python3` with
numpy and pytest from Debian.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests (tests/test_model.py), the four-state simulation of the control outputs after
reset (scripts/four_state.sh), `signoff run signoff/orangite_mud.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement (every stage stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan check (scripts/check_floorplan.py).

Other targets: `make placed` and `make reports` for the placed block and its timing in both modes,
`make gds` for the routed, repaired and filled block, `make views` for the hand-off views (GDS, LEF,
netlist, SDC, and Liberty and SPEF at the slow and fast corners), `make signoff` for the whole sign-off,
`make check-views` for the views tried as the chip uses them, `make check-ports` for the block's own slack
at its budgeted ports, `make density` for the kit's density deck on the final GDS, `make fill-trial` for metal fill tried on the
final database, `make picture`, and `/usr/bin/python3
model/gen_cases.py` to rewrite the test cases. `make signoff` builds everything from the checkout, runs
the `signoff` command with `--record` (which writes runs/signoff.csv, to be committed) and then the own
checks for what it does not measure (scan shift through every chain, clock skew and insertion delay at every
corner in both modes, over the block and in each third of the strip, the `window` group's setup slack after
routing, the block's slack at its budgeted ports at slow and fast (`make check-ports`, added after release
1.0), the views check, the four-state simulation and the floorplan check), and fails at the end if any of
them failed. `make release-run` then applies the release bars to the same build, which compare the figures
with that record.

The flow is a script a stage, each saving a database, from synthesis through the floorplan, the power grid,
placement (with a buffer at every switching port, placed at its pin), scan stitching, the clock tree (its
upper levels on a double-spacing rule), global and detailed routing, antenna repair, three rounds of repair
on the routed block's extracted wires (flow/eco.tcl; a round with nothing to repair passes the database
through), fill and GDS. The first repair round also balances the clock gates' trees against each other
(flow/clock_balance.tcl). The flow runs on 8 threads (THREADS), so runs repeat. The flow times the block as sign-off
does, with the kit's standard-cell Liberty (revision 0.1.4) and its SRAM views, one SPEF for each corner,
extracted with the technology LEF's cut resistances and with capacitance scaled by 1.12 at slow and 0.88 at
fast. The outline is frozen in flow/outline.tcl, which the floorplan stage derived from the frozen RTL's
synthesis at 46% and a ratio of 3.5.

## Contents

| folder | what it holds |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench |
| model/ | the bit-exact Python reference model and the case generator |
| tests/ | the model's tests, and the generated cases in tests/cases/ |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one a stage |
| scripts/ | own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | the committed hand-off views (abstract LEF, timing models at slow and fast, SDC), written by `make views` |
