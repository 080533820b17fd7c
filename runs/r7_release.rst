r7: release 1.1 from a clean checkout
=====================================

Run r7 is release 1.1 built as the release is defined: one ``make signoff`` on 8 threads (THREADS=8) from a
clean checkout (``git clone``) of commit 8f284e4, in an empty build folder, with nothing in its tree changed or
touched while it ran. It began at 20:30 UTC and was not stopped. The only files that it changed in its tree
are those that the run writes: the two padded timing models in views/ and runs/signoff.csv, which
``--record`` rewrote. ``make picture``, run on the same build after the views, then drew the three pictures.
Those files are committed after 8f284e4, with this record.

Flow
----

=====================  ==========  ========  =============================================================
stage                  ended       time      slack at the slow corner (setup, hold) and fast hold
=====================  ==========  ========  =============================================================
synthesis              20:31:06    43 s
floorplan to placed    20:36:28    322 s
scan stitch            20:37:51    83 s
clock tree             20:41:03    192 s     +0.008, +0.079; fast hold +0.041 ns (placement estimate)
global route           20:46:24    321 s     -0.168, +0.107; +0.036 ns after hold repair
detailed route         21:33:00    2,796 s
antenna repair         22:02:22    1,762 s   -0.172 (TNS -0.432), +0.107; +0.036 ns extracted
repair, round 1        22:37:55    2,133 s   +0.138, +0.115; +0.050 ns extracted, without fill
fill                   22:40:28    106 s     -0.070 (TNS -0.070), +0.139; +0.049 ns extracted with fill
repair, round 2        23:13:58    1,838 s   +0.132, +0.139; +0.051 ns with fill
repair, round 3        23:45:04    1,700 s   +0.132, +0.139; +0.051 ns with fill
final, GDS             23:50:43    339 s     +0.133, +0.139; +0.051 ns with fill
views                  23:58:03    440 s
=====================  ==========  ========  =============================================================

The flow took 3 hours 28 minutes. The extraction after round 1, the fill and round 2 took 47, 172 and
166 s more. The first extraction missed setup by 0.172 ns at slow (r6: 0.642 ns, r5: 1.322 ns with 33.6 ns of TNS). The fill cost 0.20 ns of setup on
the worst path, as on r6, and round 2 took it back with the fill in its extraction; its own figure, +0.132 ns,
equals the next extraction's. Round 3 put in one buffer and one diode and resized one cell.

r7's synthesis netlist differs from r5's and r6's, which are the same, in 9 lines: the order in which Yosys
gave 9 buffers driving constant-0 register outputs of the lanes (``late_q``, ``late_control_q``) their
outputs. The RTL, flow/synth.tcl and design.json are those of r6. The function is the same (sign-off's
``equiv`` passes), but placement then starts from other instance names, so the layouts of r6 and r7 differ in
detail: 8 lines of the final netlist, the hold buffers' places, and slack by up to 3 ps in the own checks
(below). Synthesis is thus not repeatable byte for byte; the cause in Yosys was not traced.

Results
-------

The final stage and ``make check-fill`` time the block with the fill extracted as metal of VSS; sign-off times
it without the fill, since its extraction leaves fill out. Both are given against release 1.0 (run r5), whose
block holds no fill. TNS is 0 wherever the WNS is positive. Setup in check-fill includes the recovery checks.

==============================  ================  ===================  ===================
figure                          r5, no fill       r7 with fill         r7 without fill
                                (sign-off)        (check-fill)         (sign-off)
==============================  ================  ===================  ===================
setup WNS, ``func``, slow       +0.101 ns         +0.133 ns            +0.348 ns
setup WNS, ``func``, typical    +2.356 ns         +2.395 ns            +2.495 ns
setup WNS, ``func``, fast       +3.325 ns         +3.331 ns            +3.389 ns
hold WNS, ``func``, slow        +0.145 ns         +0.139 ns            +0.114 ns
hold WNS, ``func``, typical     +0.091 ns         +0.094 ns            +0.080 ns
hold WNS, ``func``, fast        +0.050 ns         +0.051 ns            +0.041 ns
setup WNS, ``shift``, slow      +11.99 ns         +12.37 ns            +12.63 ns (recovery)
setup WNS, ``shift``, typical   not recorded      +15.26 ns            +15.40 ns (recovery)
setup WNS, ``shift``, fast      not recorded      +16.89 ns            +16.98 ns (recovery)
hold WNS, ``shift``             as in ``func``    as in ``func``       as in ``func``
TNS, setup and hold             0                 0                    0
==============================  ================  ===================  ===================

The fill's load slows the data paths, so hold slack is larger with it than without: sign-off's hold figure
without fill (+0.041 ns at fast), which the record holds, is the smaller of the two.

Density, from the kit's density deck (``make density``; r5's from the same deck on r4's GDS, which equals
r5's):

=========  ============  ===========  =======  =======  ===================================
layer      r5, no fill   r7, filled   minimum  maximum  r7's fill
=========  ============  ===========  =======  =======  ===================================
Activ      32.05%        36.41%       35%      55%      15,699 squares, 163,917 um2
GatPoly    23.59%        23.61%       15%               none
Metal1     26.55%        42.26%       35%      60%      162,492 shapes, 1 to 5 um
Metal2     14.70%        39.62%       35%      60%      214,523 shapes, 1 to 5 um
Metal3     17.74%        36.07%       35%      60%      119,589 shapes, 1 to 5 um
Metal4     15.51%        47.67%       35%      60%      158,219 shapes, 1 to 5 um
Metal5     20.20%        48.68%       35%      60%      212,755 shapes, 1 to 5 um
TopMetal1  10.33%        50.07%       25%      70%      15,033 shapes, 5 to 10 um
TopMetal2  0%            0%           25%      70%      none, the chip's layer
=========  ============  ===========  =======  =======  ===================================

On r5, 6 to 18 of the 800 um windows failed on each of Metal1 to Metal5; on r7 none fails and no maximum or
slit rule is broken (scripts/check_density.py: PASS). The fill keeps 2 um of room on its own layer and 1 um on
the next around 950 upper clock nets and 492 nets of setup paths under 0.5 ns at the last fill.

Own checks
----------

All ran in ``make signoff``, beside sign-off's recording run, and all pass:

=====================  ========================================================================================
check                  result
=====================  ========================================================================================
check-scan             9 chains, 7,156 scan flops, every chain shifts
clock-skew, slow       0.387 ns over 7,077 sinks (west 0.338, middle 0.353, east 0.301 ns); insertion delay
                       2.949 to 3.336 ns, mean 3.117 ns (west 2.949 to 3.287, middle 2.983 to 3.336, east 2.978
                       to 3.279 ns); alike in ``shift``
clock-skew, typical    0.228 ns (0.203, 0.212, 0.206 ns); insertion 1.892 to 2.120 ns
clock-skew, fast       0.169 ns (0.139, 0.163, 0.146 ns); insertion 1.301 to 1.470 ns
check-window           +0.654 ns, ``u_window.gen_order[2].even_lower_q`` to lane 5; 1,152 lane inputs
check-ports, slow      every group met; least setup 0.642 ns (sample inputs, at a clock gate's enable), least
                       hold 0.448 ns (APB outputs)
check-ports, fast      every group met; least hold 0.098 ns (sample inputs)
check-fill             every corner in both modes, figures above; no slew or capacitance violation
density                as above, PASS
check-views            PASS; every model's slack at most the block's own at every group (doc/integration.rst,
                       Views tried as the chip uses them)
four-state             no unknown control output after reset
check-floorplan        pass, utilization 45.9% at the floorplan
=====================  ========================================================================================

Sign-off
--------

``make signoff`` ran ``signoff run signoff/orangite_mud.toml --record -j 10`` (SIGNOFF_FLAGS) after the views,
from 23:58 UTC, beside the own checks, and it ended at 01:27 (88 minutes), most of them the DRC with the kit's
extra rules on the filled GDS, metal and Activ fill included (5,304 s, with the other checks beside it). Its
timing is that of the block without fill, since its extraction leaves fill out. Its verdict is SIGNOFF PASS,
and ``make signoff`` exited 0:

::

  PASS  slack        39 of 39 items passed, 332 s
  PASS  electrical   19 of 19 items passed, 323 s
  PASS  ir           2 of 2 items passed, 1306 s
  PASS  lvs          12 of 12 items passed, 1648 s
  PASS  drc          3 of 3 items passed, 5304 s
  figures: bench_search_cycles=2798 bench_frame_cycles=46903 synth_cells=41114 ... power_mw=80.317
    period_ns=8.695 setup_slack_ns=0.34793 hold_slack_ns=0.040763 ...
  SIGNOFF PASS orangite_mud: 29 passed; not applicable: lock, frozen, levels, faults, record

LVS compared 183,887 instances, 50,942 nets and 177 ports, with no open, short or port fault. The static drop
is 0.066% on VDD (0.789 mV) and 0.075% on VSS (0.897 mV); power is 80.32 mW at typical on the workload. No
slew, capacitance or fan-out limit is broken at any corner. The record that it wrote differs from r6's in the
sixth digit of three figures (power 80.3174 for 80.3175 mW, setup slack 0.347934 for 0.347933 ns, wire length
3.60128 for 3.60131 m), and is committed as runs/signoff.csv. Lock is not applicable because the run's tree has
no lock folder beside it.

Release bars
------------

``make release-run`` (``signoff run signoff/orangite_mud.toml --release -j 14``) ran on r7's build after the
recording run, from 01:27 to 02:00 UTC (33 minutes), against the record that it had just written, and reads
SIGNOFF PASS: 30 checks pass, the record's 17 items among them, and lock, frozen, levels and faults are not
applicable. At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules out (1,945 s for the
main rules on the filled GDS); the recording run ran them. LVS passed again, 12 of 12.

An earlier run of the same bars, ``signoff run signoff/orangite_mud.toml --release -j 5 --out
build/signoff/release``, ran beside the recording run from 23:58 to 00:35 UTC and also read SIGNOFF PASS (30
checks). Its record check compared r7's figures with runs/signoff.csv as committed from r6, before the
recording run rewrote that file.

``signoff lock`` in a working copy of 8f284e4 gives LOCK PASS (0 of 1 locked files missing or changed).
