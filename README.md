# Orangite-MUD

Orangite-MUD is the multiuser spread-spectrum detector of the underwater acoustic gateway modem. It takes a
frame of 8,192 complex samples from the receive front end, searches up to 16 users' Gold codes over 256
delays with eight correlator lanes, keeps four paths per user, and detects the users strongest first,
subtracting each one's regenerated signal before the next (successive interference cancellation). It is
one flat block in IHP SG13G2 with eight SRAM macros, clocked at 115 MHz, with an APB3 register interface on
its own 50 MHz clock.

![Routed block, 3,628 x 1,058 um](doc/images/routed.png)

The picture is the routed block of run `r2` (make picture), with Metal2 to Metal5 and without the power grid.
The residual banks lie in the east, the even bank on the south edge and the odd bank on the north edge, with
the lanes in the channel between them. The west flank holds the control, the combiner, the regenerator, the
code memory (south) and the channel estimates (north). doc/images/placed.png shows the same run's placement.

**Status: signed off.** `signoff run signoff/orangite_mud.toml` ends in SIGNOFF PASS on run `r2` (29 checks
passed; frozen, rebuilt, levels, faults and record have nothing to judge), and signoff/pending is empty. The
RTL is frozen, and so is the outline: a die of 3,627.84 by 1,058.40 um around a core of 3,607.68 by 1,035.72
um (doc/spec.rst, Floorplan). Run `r2` built the block from that RTL to a routed, repaired and filled GDS, and
runs/r2_frozen_rtl.rst records it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | setup met: WNS +0.036 ns at slow, +2.439 ns at typical, +3.356 ns at fast in `func`; +12.18 ns at slow in `shift`; TNS 0 | `r2` sign-off |
| hold, slow and fast | met | met: WNS +0.102 ns at slow, +0.077 ns at typical, +0.050 ns at fast, alike in both modes; TNS 0 | `r2` sign-off |
| window path group | met with no exception | +1.138 ns after routing, selects included | `r2`, scripts/window_slack.tcl |
| clock skew | 0.6 ns over every clk sink | 0.492 ns at slow, 0.275 ns at typical, 0.195 ns at fast, alike in both modes; insertion delay 2.77 to 3.26 ns at slow, 1.79 to 2.07 ns at typical, 1.24 to 1.44 ns at fast | `r2`, scripts/clock_skew.tcl |
| electrical | Liberty and SDC slew, capacitance, fan-out 8 | no violation at any corner; every switching port buffered | `r2` sign-off |
| clock-pin slew | 150 ps at typical | within, at every clock pin | `r2` sign-off |
| static IR drop | 3% per rail | VDD 0.11% (1.31 mV), VSS 0.06% (0.68 mV), fed at the 240 crossings of each net | `r2` sign-off |
| power | with the workload's activity | 77.6 mW at typical (62.5 mW internal, 15.1 mW switching, 0.02 mW leakage) | `r2` sign-off |
| routing | Metal1 to Metal5, clean | no overflow (21.5% used), no router marker, no antenna, nothing on TopMetal2 | `r2` |
| DRC and LVS | clean, no waiver | DRC clean on every part of the kit's deck (density not checked by it, SRAMs as black boxes); LVS clean | `r2` sign-off |
| scan | 9 chains, none mixing clocks | 8 clk chains of 895 or 896 flops, 1 pclk chain of 87; shift check passes | `r2`, scripts/check_scan.py |
| equivalence | final netlist equal to synthesis and RTL | passes (equiv, rtl) | `r2` sign-off |
| search time, 8 lanes | at most 2,080 cycles | 2,076 cycles (`FIGURE search_cycles`) | bench `workload` |
| frame time, 4 users | about 46,000 cycles | 43,967 cycles (`FIGURE frame_cycles`) | bench `workload` |
| soft symbols | bit-exact with the model on a two-frame run with 4 users | all 12 bench runs pass, on RTL and on both netlists | `r2` sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | signoff `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 18 of 20; the 5 survivors change nothing at the ports (runs/b2_survivors.rst) | signoff `mutants` |
| placed cells | about 31,000 (locked ceiling 62,000) | 43,866 after synthesis, 47,876 placed, 53,548 routed (119 antenna diodes, fill cells not counted) | `r2` |
| utilization | 46% at the start | 46.0% at the floorplan, 53.7% routed with the tree, repairs and diodes | `r2` |
| residual read-modify-write | at most 6 cycles, odd | 5 cycles by construction, RTL assertion on the hazard | RTL |
| control outputs after reset | never unknown | no unknown value in 262 checks | scripts/four_state.sh |

These weaknesses fail no check here. The flow times the cells with the platform's Liberty,
which sign-off reads, while the kit's own revision of it is slower (0.26 ns less slack on run `r1`'s worst
path), so the block is not closed against the kit's revision. The port buffers are added only by the repair
stage after routing, so the stages before it time the ports without them. The clock tree is the tree builder's
H-tree and not the eight-tap trunk of the architecture. The grid check finds each rail's vias on Metal1 and
does not follow each stack up to TopMetal1. The setup margin at slow is thin, with 36 ps on the NCO's cosine into
the regenerator's multiply, 37 ps on the combiner's derotation and 41 ps on lane 4's adder tree.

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
`make picture`, and `/usr/bin/python3 model/gen_cases.py` to rewrite the test cases. `make signoff` builds
everything from the checkout, runs the `signoff` command and then the own checks for what it does not
measure (scan shift through every chain, clock skew and insertion delay at both corners, the `window`
group's setup slack after routing, the four-state simulation and the floorplan check), and fails at the
end if any of them failed.

The flow is a script a stage, each saving a database, from synthesis through the floorplan, the power grid,
placement, scan stitching, the clock tree, global and detailed routing, antenna repair, three rounds of
repair on the routed block's extracted wires (flow/eco.tcl), fill and GDS. It runs on 8 threads, so runs
repeat. The flow times the block as sign-off does, with one SPEF for each corner, extracted with the
technology LEF's cut resistances and with capacitance scaled by 1.12 at slow and 0.88 at fast, and with the
platform's cell timing views. The kit's own revision of those views is slower, by 0.26 ns on the worst path
of run `r1`, and the block is not closed against it.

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
