# Orangite-MUD

Orangite-MUD is the multiuser spread-spectrum detector of the underwater acoustic gateway modem. It takes a
frame of 8,192 complex samples from the receive front end, searches up to 16 users' Gold codes over 256
delays with six correlator lanes, keeps four paths per user, and detects the users strongest first,
subtracting each one's regenerated signal before the next (successive interference cancellation). It is
one flat block in IHP SG13G2 with eight SRAM macros, clocked at 115 MHz, with an APB3 register interface on
its own 50 MHz clock.

![Routed block, 3,600 x 1,047 um](doc/images/routed.png)

The picture is the routed block of run `r8`, release 1.2 (make picture), with Metal4 (yellow-green, north
to south) and Metal5 (red, along the strip), without the power grid and without the metal fill. The
registers and macros are coloured by unit: lanes green, window network yellow, combiner cyan, path picker
magenta, regenerator red, residual banks and sample writer dark green, code store, channel estimates and NCO
dark purple, scheduler and APB blue. The residual banks' SRAMs lie along the south (even) and north (odd)
edges of the east two thirds, with the lanes in the channel between them and the window registers along the
banks. The west flank holds the control, the combiner, the regenerator, the code memory (south) and the
channel estimates (north). doc/images/fill.png shows 100 by 50 um of the lanes with the fill on Metal2 to
Metal5. doc/images/placed.png shows the same run's placement in the same colours.

**Release 1.2, signed off, is commit f65653f.** Run `r8` built it from a clean checkout in an empty build
folder on 12 threads: `make gds views` at commit f7df7a5, which holds the RTL, constraints and flow of the
release, then `make signoff` at f65653f, which adds only the tests, documents and sign-off configuration
and rebuilt no stage of the flow (1 hour 39 minutes of flow, then 55 minutes of sign-off beside the own
checks). `signoff run signoff/orangite_mud.toml --record` gives SIGNOFF PASS (29 checks pass, and lock,
frozen, levels, faults and record have nothing to judge), with DRC and LVS on the filled GDS, and every own
check that make signoff runs passes. The release bars (`--release`) on the same build give SIGNOFF PASS (30
checks), and `signoff lock` gives LOCK PASS. The files that the run wrote into its tree (the padded timing
models, the SDC view and runs/signoff.csv) and the pictures are committed after f65653f with the run's record
(runs/r8_release.rst). Release 1.2 is rebuilt with `git checkout f65653f` and `make signoff THREADS=12` in an
empty build folder.

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | e060eab | `r5` | signed off without fill |
| 1.1 | 8f284e4 | `r7` | signed off: the same RTL and outline, with metal fill on Metal1 to Metal5 and TopMetal1 and Activ fill, closed with the fill in its timing (extracted as metal of VSS), estimates fitted to the filled block's extraction, and timing models padded to the block's own slack |
| 1.2 | f65653f | `r8` | signed off: release 1.1's outline, flow and fill on the repaired RTL (the APB side reads the core reset through a synchronizer, and a user's four paths share one Doppler step) |

Earlier releases are rebuilt with `git checkout COMMIT` and `make signoff` in an empty build folder, and
their own README, targets table and views are those of their commits. Release 1.0 (run `r5`) holds no fill,
and the kit's density deck fails its minimums on it. Releases 1.0 and 1.1 carry the two RTL faults that
release 1.2 repairs (runs/b4_rtl_repairs.rst).

The RTL is frozen at 6 lanes, and so is the outline: a die of 3,600.48 by 1,047.06 um (3.77 mm2) around a
core of 3,580.32 by 1,024.38 um (doc/spec.rst, Floorplan). Every cell is timed with the kit's standard-cell
Liberty (revision 0.1.4), in the flow, in sign-off and in the hand-off models, which views/ holds for the chip
(doc/integration.rst).

## Targets and results, release 1.2

Every figure is run `r8`'s. OpenRCX, which both the flow and sign-off extract with, ignores fill, so
sign-off's timing is the block's without fill; `make check-fill` times the filled block, with the fill
extracted as metal of VSS (a bound on its load), against the same targets. Both are given where they differ.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, kit Liberty 0.1.4 | setup met in `func`: with the fill WNS +0.205 ns at slow, +2.449 ns at typical, +3.366 ns at fast; without it +0.267, +2.648, +3.477 ns. In `shift` +12.51 ns at slow with the fill (a recovery check). TNS 0 | `r8` check-fill; sign-off |
| hold, slow and fast | met | met, alike in both modes: with the fill +0.173 ns at slow, +0.104 ns at typical, +0.048 ns at fast; without it +0.134, +0.085, +0.006 ns (fast: the picker's step register to the channel-estimate SRAM, after 0.05 ns of hold uncertainty and the 5% derates). TNS 0 | `r8` check-fill; sign-off |
| window path group | met with no exception | +0.418 ns with the fill (u_window.gen_order[0].even_lower_q to lane 5) | `r8`, scripts/window_slack.tcl |
| clock skew | 0.6 ns over every clk sink, along the strip | met at every corner: 0.452 ns at slow over all sinks (west 0.335, middle 0.439, east 0.451 ns), 0.309 ns at typical (0.212, 0.293, 0.305), 0.223 ns at fast (0.173, 0.203, 0.218); alike in both modes | `r8`, scripts/clock_skew.tcl |
| clock insertion delay | as low as the skew allows | 2.793 to 3.245 ns at slow (mean 2.975), 1.777 to 2.086 ns at typical, 1.206 to 1.429 ns at fast | `r8`, scripts/clock_skew.tcl |
| electrical | Liberty and SDC slew, capacitance, fan-out 8 | no violation at any corner, with or without the fill; every switching port buffered at its pin from placement on | `r8` sign-off; check-fill |
| port budgets | the interface's input and output delays | met in both modes; after routing, with the fill, least setup slack 0.813 ns and hold 0.218 ns at slow, hold 0.064 ns at fast (APB inputs) | `r8`, scripts/port_slack.tcl and sign-off |
| static IR drop | 3% per rail | VDD 0.054% (0.652 mV), VSS 0.062% (0.742 mV), fed at 235 and 240 crossings | `r8` sign-off |
| power | with the workload's activity | 79.22 mW at typical | `r8` sign-off |
| routing | Metal1 to Metal5, clean | no overflow, no router marker, no antenna, nothing on TopMetal2 | `r8` |
| DRC and LVS | clean, no waiver | DRC clean on the kit's deck with its extra rules, on the filled GDS (SRAMs as black boxes); LVS clean, 12 of 12, on the filled GDS | `r8` sign-off |
| density | the kit's density rules on the block's layers | every minimum, window, maximum and slit rule met on Activ, GatPoly, Metal1 to Metal5 and TopMetal1: Activ 36.39%, GatPoly 23.61%, Metal1 to Metal5 36.19 to 48.53%, TopMetal1 50.07%. TopMetal2 is the chip's | `r8`, make density |
| scan | 9 chains, none mixing clocks | 8 clk chains of 883 or 884 flops, 1 pclk chain of 86; shift check passes | `r8`, scripts/check_scan.py |
| equivalence | final netlist equal to synthesis and RTL | passes (equiv, rtl) | `r8` sign-off |
| search time, 6 lanes | at most 2,806 cycles | 2,798 cycles (`FIGURE search_cycles`), in every frame | bench |
| frame time, 4 users | about 47,000 cycles | 46,903 cycles (`FIGURE frame_cycles`) | bench `workload` |
| soft symbols | bit-exact with the model on a two-frame run with 4 users | all 12 bench runs pass | `r8` sign-off |
| coverage | 90% of lines and branches | 100% of lines (977) and branches (376) | signoff `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20; the 4 survivors change nothing at the ports (runs/b3_survivors.rst) | signoff `mutants` |
| placed cells | about 31,000 (locked ceiling 62,000) | 41,188 after synthesis (sign-off's `synth_cells`), 50,480 routed with the tree, repair buffers and antenna diodes, filler cells and macros not counted | `r8` |
| utilization | 46% at the start | 45.9% at the floorplan, 54% routed with the tree, repairs and diodes | `r8` |
| hand-off views | LEF, models at slow and fast, SDC, rebuilt | views/, held to a fresh build by sign-off's `rebuilt`; the models padded to the block's own slack, and make check-views passes | `r8` |
| residual read-modify-write | at most 6 cycles, odd | 5 cycles by construction, RTL assertion on the hazard | RTL |
| control outputs after reset | never unknown | no unknown value in the four-state run | scripts/own_bench.sh four_state |
| core reset meeting a waiting APB write | the interface's reset rows | the write ends with apb_slverr and is lost, every later access is served, and the request never stands without an access waiting, with the request held over the reset edge | scripts/own_bench.sh reset_race |

## What release 1.2 changed

Release 1.2 repairs two faults of the RTL and keeps release 1.1's outline, flow and fill (runs/b4_rtl_repairs.rst
for the faults and their tests, runs/r8_release.rst for the release run). The APB side read the core reset
from a reset synchronizer whose output fell asynchronously to `pclk`, so its registers could take different
samples of one edge, and a core reset meeting a waiting access could leave the request set, replay the failed
write after the reset and hang the bus. It now reads `rst_n` through a two-stage synchronizer on `pclk`, and
its request is the waiting register itself. The APB side therefore learns of a core reset two `pclk` edges
later than before, and a fall of `rst_n` in the last three `pclk` cycles of an access may let it complete
normally (the interface specification, Resets meeting requests). The path picker took the live Doppler step
in each of a user's four channel-estimate writes, so a DOPPLER write during the search could split the user's
paths between two steps; it now takes the step once, with the first path.

| figure, slow corner unless marked | r7, release 1.1 | r8, release 1.2 |
|---|---|---|
| setup WNS, `func`, with the fill / sign-off | +0.133 / +0.348 ns | +0.205 / +0.267 ns |
| hold WNS at fast, with the fill / sign-off | +0.051 / +0.041 ns | +0.048 / +0.006 ns |
| window group | +0.654 ns | +0.418 ns |
| clock skew over all sinks, slow / typical / fast | 0.387 / 0.228 / 0.169 ns | 0.452 / 0.309 / 0.223 ns |
| port budgets, least setup and hold slack at slow, hold at fast | 0.642, 0.448, 0.098 ns | 0.813, 0.218, 0.064 ns |
| static IR drop, VDD / VSS | 0.066% / 0.075% | 0.054% / 0.062% |
| power at typical | 80.32 mW | 79.22 mW |
| cells after synthesis | 41,114 | 41,188 |
| flow time | 3 h 28 min on 8 threads | 1 h 39 min on 12 threads |

## Fill and back end, since release 1.1

Release 1.1 kept release 1.0's RTL and outline and changed the back end (runs/r6_fill.rst for the first
whole flow of it, runs/r7_release.rst for the release run).

Metal fill is made by OpenROAD's `density_fill` after the first repair round and made again after each later
round (flow/fill.tcl), with more room around the clock tree's upper levels and the nets of near-critical
setup paths. Activ fill is added to the GDS (flow/6_3_fill.py). The flow extracts the fill as metal of VSS,
a bound on its load, and closes the block on that. Sign-off's timing is therefore the block's without fill,
and `make check-fill` gives the filled block's at every corner in both modes against the same targets. Both
sets of figures are kept, because sign-off's is the one that the record and the release bars hold, and the
fill's is the one that the chip will see.

The estimates before routing use wire RC fitted to the filled block's extraction (flow/wire_rc.tcl, from
scripts/rc_calibration.tcl, `make wire-rc`). On the long window nets, the global-route estimate of their
capacitance rose from 0.60 to 0.91 of extraction (median, `make estimate-error`, r5 with the platform's RC
against r6). r7's first extraction missed setup by 0.172 ns at one endpoint, where r5's missed by 1.32 ns
with 33.6 ns of TNS. The repair rounds time the nets that they create by that estimate and swap no pins,
since a swapped net is timed by its estimate and a trial read 0.17 ns of gain that extraction did not find.
Each filled round's own figure then matched the next extraction to 1 ps.

The hand-off models are padded to the block's own slack at every budgeted port, with its derates and
clock-gating checks (scripts/pad_model.tcl), and `make check-views` fails where a model shows more slack than
`make check-ports`. On r5's unpadded models it fails 14 times.

| figure, slow corner unless marked | r5, release 1.0, no fill | r7, release 1.1, fill as VSS |
|---|---|---|
| setup WNS, `func` | +0.101 ns | +0.133 ns |
| hold WNS, slow and fast | +0.145, +0.050 ns | +0.139, +0.051 ns |
| density, Activ / Metal1 to Metal5 / TopMetal1 | 32.05% / 14.70 to 26.55% / 10.33%, minimums failed | 36.41% / 36.07 to 48.68% / 50.07%, every rule met |
| metal fill | none | 882,611 shapes on Metal1 to Metal5 and TopMetal1 |
| Activ fill | none | 15,699 squares, 4.35% of the die |
| setup WNS at typical and fast, `func` | +2.356, +3.325 ns | +2.395, +3.331 ns |
| setup WNS in `shift`, slow | +11.99 ns | +12.37 ns |
| window group | +0.117 ns | +0.654 ns |
| clock skew over all sinks, slow / typical / fast | 0.462 / 0.321 / 0.254 ns | 0.387 / 0.228 / 0.169 ns |
| clock skew in the worst third, slow | 0.447 ns | 0.353 ns (middle) |
| clock insertion delay, slow | 2.836 to 3.298 ns | 2.949 to 3.336 ns |
| port budgets, least setup and hold slack (check-ports) | 0.583 ns, 0.129 ns | 0.642 ns, 0.098 ns |
| static IR drop, VDD / VSS | 0.063% / 0.061% | 0.066% / 0.075% |
| power at typical | 79.9 mW | 80.32 mW |
| cells without filler cells | 50,681 | 50,476 |

r5's figures are sign-off's, on the block without fill; r7's are the final stage and the own checks, with the
fill.

## Known weaknesses of release 1.2

OpenRCX has no model of floating fill, so the fill is timed as metal of VSS, a pessimistic bound, and
sign-off's own timing leaves the fill out. The flow repairs hold on the filled extraction, so sign-off's hold
slack without the fill is thin at one endpoint: +0.006 ns at fast, from the picker's step register to the
channel-estimate SRAM's data input (+0.029 ns next), met after the SDC's 0.05 ns of hold uncertainty and the
5% derates. The metal fill keeps no distance to the die's outline, so the chip must keep each layer's filler
spacing from the block's edge (doc/integration.rst, Fill). The global-route estimates still overestimate
short nets, and the second reading of the SPEF in each repair round gives split clock nets their whole old
wire (a pessimistic figure for a few leaf nets). The fast model's `smp_ready` shows 2.2 ns less setup slack
than the block, untraced and on the safe side. Synthesis is not repeatable byte for byte (runs/r7_release.rst).
The skew is met by buffers ahead of the early clock gates, added on the routed block, rather than by the tree
builder, and the clock tree is the tree builder's H-tree and not the eight-tap trunk of the architecture. The
bench sees the pass lengths only through SEARCH_CYCLES, which it holds to the exact 2,798 cycles, and its
Doppler sweep is placed by that timing, so it fails rather than passes if the picker's timing moves. The reset
race is simulated on the RTL only, by forcing the request, and no check judges the synchronizers' pulse width
or reconvergence. A user more than about 10 dB below a stronger one can lose its paths, because the search
runs before any cancellation (the specification, Frame sequence). The grid check finds each rail's vias on
Metal1 and does not follow each stack up to TopMetal1. The SRAMs are black boxes in DRC and LVS. The feed
points for the drop check are written by `make power-sources` and not by the flow, so a grid change needs
that target run by hand. Placed cells are 50,480 against the planned 31,000, inside the locked ceiling of
62,000.

## Building and testing

The tools are those installed on the machine: Yosys with read_slang, OpenROAD, Verilator 5, KLayout, and
the sign-off command `signoff`, which is the project's sign-off and which the project needs but does not
contain. The IHP SG13G2 kit is read from `$PDK_ROOT`. Python scripts run under `/usr/bin/python3` with
numpy and pytest from Debian.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests (tests/test_model.py), the four-state simulation of the control outputs after
reset (scripts/own_bench.sh four_state), the simulation of a core reset that meets a waiting APB write
whose request is made to miss the reset edge (scripts/own_bench.sh reset_race), `signoff run signoff/orangite_mud.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement (every stage stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan check (scripts/check_floorplan.py).

Other targets: `make placed` and `make reports` for the placed block and its timing in both modes,
`make gds` for the routed, repaired and filled block, `make views` for the hand-off views (GDS, LEF,
netlist, SDC, and Liberty and SPEF at the slow and fast corners), `make signoff` for the whole sign-off,
`make check-views` for the views tried as the chip uses them, `make check-ports` for the block's own slack
at its budgeted ports, `make check-fill` for the filled block's slack, `make density` for the kit's density
deck on the final GDS, `make wire-rc` to fit the estimates' wire RC again, `make estimate-error` for the
estimates' error against extraction, `make picture`, and `/usr/bin/python3 model/gen_cases.py` to rewrite
the test cases. `make signoff` builds everything from the checkout, then runs the `signoff` command with
`--record` (which writes runs/signoff.csv, to be committed) beside the own checks for what it does not
measure: scan shift through every chain, clock skew and insertion delay at every corner in both modes, over
the block and in each third of the strip, the `window` group's setup slack after routing, the block's slack
at its budgeted ports at slow and fast, the filled block's slack at every corner in both modes, the kit's
density deck, the views check, the four-state simulation and the floorplan check. It fails at the end if any
of them failed. `make release-run` then applies the release bars to the same build, which compare the
figures with that record. Sign-off's own density option stays off, because the kit's deck would hold the
block to the global TopMetal2 minimum, and TopMetal2 belongs to the chip; `make density` judges the block's
own layers instead (scripts/check_density.py).

The flow is a script a stage, each saving a database, from synthesis through the floorplan, the power grid,
placement (with a buffer at every switching port, placed at its pin), scan stitching, the clock tree (its
upper levels on a double-spacing rule), global and detailed routing, antenna repair, a first round of repair
on the routed block's extracted wires (flow/eco.tcl), metal fill (flow/5_5_fill.tcl), two more rounds with
the fill in their extraction, each making the fill again around what it rerouted (a round with nothing to
repair passes the database through), filler cells, and the GDS with its Activ fill. The first repair round
also balances the clock gates' trees against each other (flow/clock_balance.tcl). The flow runs on 8 threads
(THREADS), so runs repeat. The flow times the block as sign-off does, with the kit's standard-cell Liberty
(revision 0.1.4) and its SRAM views, one SPEF for each corner, extracted with the technology LEF's cut
resistances and with capacitance scaled by 1.12 at slow and 0.88 at fast, and with the fill extracted as
metal of VSS. The outline is frozen in flow/outline.tcl, which the floorplan stage derived from the frozen
RTL's synthesis at 46% and a ratio of 3.5.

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
