# Orangite-MUD

Orangite-MUD is the multiuser spread-spectrum detector of the underwater acoustic gateway modem. It takes a
frame of 8,192 complex samples from the receive front end, searches up to 16 users' Gold codes over 256
delays with eight correlator lanes, keeps four paths per user, and detects the users strongest first,
subtracting each one's regenerated signal before the next (successive interference cancellation). It is
one flat block in IHP SG13G2 with eight SRAM macros, clocked at 115 MHz, with an APB3 register interface on
its own 50 MHz clock.

![Placed block, 3,629 x 1,055 um](doc/images/placed.png)

The picture is the placed database of run `p3` (make picture). The residual banks lie in the east, the even
bank on the south edge and the odd bank on the north edge, with the lanes in the channel between them. The
west flank holds the control, the combiner, the regenerator, the code memory (south) and the channel
estimates (north).

**Status: not signed off.** The block is built at full size from RTL to a routed, filled GDS (run `r1`),
and the whole `signoff` run on it passes the function, logic, placement, routing, antenna, grid, power,
LVS and constraint checks. Setup and hold timing, slew and capacitance, clock-pin slew, the VDD drop and the skew
target are still missed, and signoff/pending gives each figure. The RTL is not frozen yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | setup WNS -0.682 ns, 40 endpoints | `r1` sign-off |
| window path group | met with no exception | missed after routing, the select registers' fan-out (+3.29 ns at placement, `p3`) | `r1` |
| hold, slow and fast | met | -0.138 ns at slow, -0.055 ns at fast, residual macros' data-in pins | `r1` sign-off |
| clock skew | 0.6 ns along the long axis | 0.627 ns at slow, 0.212 ns at fast | `r1`, scripts/clock_skew.tcl |
| static IR drop | 3% per rail | VDD 5.85% at one spot (average 0.4 mV), VSS within | `r1` sign-off |
| routing | Metal1 to Metal5, clean | no overflow, no router marker, no antenna, nothing on TopMetal2 | `r1` |
| DRC and LVS | clean, no waiver | LVS passes; the DRC deck did not finish in the session (3 of 6 parts, no marker) | `r1` sign-off |
| scan | 9 chains, none mixing clocks | 8 clk chains of 880 flops, 1 pclk chain of 87; shift check passes | `r1`, scripts/check_scan.py |
| equivalence | final netlist equal to synthesis and RTL | passes (equiv, rtl) | `r1` sign-off |
| search time, 8 lanes | at most 2,080 cycles | 2,076 cycles (`FIGURE search_cycles`) | bench `workload` |
| frame time, 4 users | about 46,000 cycles | 43,967 cycles (`FIGURE frame_cycles`) | bench `workload` |
| soft symbols | bit-exact with the model on a two-frame run with 4 users | all 12 bench runs pass, on RTL and on both netlists | `r1` sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | signoff `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 18 of 20; the 5 survivors change nothing at the ports (runs/b2_survivors.rst) | signoff `mutants` |
| placed cells | about 31,000 (locked ceiling 62,000) | 48,937 placed, 44,030 after synthesis | `p3` |
| starting utilization | 46% | 46.0% at floorplan, 54% with the tree, repair and fill cells counted | `p3`, `r1` |
| residual read-modify-write | at most 6 cycles, odd | 5 cycles by construction, RTL assertion on the hazard | RTL |
| control outputs after reset | never unknown | no unknown value in 262 checks | scripts/four_state.sh |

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
`make gds` for the routed and filled block, `make views` for the hand-off views (GDS, LEF, netlist, SDC,
and Liberty and SPEF at the slow and fast corners), `make signoff` for the whole sign-off with the own
checks (scan shift, skew, four-state), `make picture`, and `/usr/bin/python3 model/gen_cases.py` to
rewrite the test cases.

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
