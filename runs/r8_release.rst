r8: release 1.2, the repaired RTL from a clean checkout
=======================================================

Run r8 builds release 1.2: release 1.1's flow, outline and fill on the RTL with the two repairs of run record b4
(the APB side's view of ``rst_n`` through a synchronizer, and the path picker's single Doppler step). No ECO
or metal change was made, and none of an earlier layout is left to carry: the flow rebuilt the block from
synthesis.

It ran in a clean checkout (``git clone``) in an empty build folder on 12 threads (THREADS=12), in two steps
with nothing touched while either ran. ``make gds views`` ran at commit f7df7a5, the RTL change, from 08:00
UTC. The checkout was then brought to commit f65653f, which adds the tests, the documents and the crossing
entry's register name and changes no input of the flow (``make -n`` then listed no flow stage), and ``make
signoff`` ran there from 09:44, sign-off beside the own checks. The files that the run wrote into its tree
(the padded models, the SDC view and runs/signoff.csv) and the pictures that ``make picture`` then drew are
committed after f65653f with this record.

Flow
----

=====================  ==========  ========  =============================================================
stage                  ended       time      slack at the slow corner (setup, hold) and fast hold
=====================  ==========  ========  =============================================================
synthesis              08:00:25    23 s      41,196 cells (41,188 in sign-off's count)
floorplan to placed    08:03:37    192 s
scan stitch            08:04:39    61 s      9 chains
clock tree             08:06:24    104 s     -0.001, +0.063; fast hold +0.037 ns (placement estimate)
global route           08:09:26    181 s     -0.254 (TNS -0.624), +0.077; +0.039 ns after hold repair
detailed route         08:29:47    1,218 s
antenna repair         08:41:34    705 s     +0.273, -0.001; -0.004 ns extracted
repair, round 1        09:01:50    1,187 s   +0.267, +0.134; +0.006 ns extracted, without fill
fill                   09:03:28    62 s      +0.115, +0.169; +0.041 ns extracted with fill
repair, round 2        09:18:37    775 s     +0.206, +0.173; +0.049 ns with fill
repair, round 3        09:30:13    618 s     +0.206, +0.173; +0.052 ns with fill
final, GDS             09:33:23    190 s     +0.205, +0.173; +0.052 ns with fill
views                  09:38:36    313 s
=====================  ==========  ========  =============================================================

The flow took 1 hour 39 minutes on 12 threads, where r7 took 3 hours 28 minutes on 8; detailed routing took
1,218 s against 2,796 s. The first extraction met setup by 0.273 ns (r7 missed by 0.172 ns), and only hold
needed round 1. The fill cost 0.15 ns of setup on the worst path and round 2 took most of it back.

Results
-------

As in r7, the final stage and ``make check-fill`` time the block with its fill extracted as metal of VSS, and
sign-off times it without the fill. TNS is 0 everywhere. Setup in ``shift`` is the recovery check at the
combiner's group registers.

==============================  ===================  ===================  ===================
figure                          r7 with fill         r8 with fill         r8 without fill
                                (check-fill)         (check-fill)         (sign-off)
==============================  ===================  ===================  ===================
setup WNS, ``func``, slow       +0.133 ns            +0.205 ns            +0.267 ns
setup WNS, ``func``, typical    +2.395 ns            +2.449 ns            +2.648 ns
setup WNS, ``func``, fast       +3.331 ns            +3.366 ns            +3.477 ns
hold WNS, ``func``, slow        +0.139 ns            +0.173 ns            +0.134 ns
hold WNS, ``func``, typical     +0.094 ns            +0.104 ns            +0.085 ns
hold WNS, ``func``, fast        +0.051 ns            +0.048 ns            +0.006 ns
recovery WNS, ``shift``, slow   +12.37 ns            +12.51 ns            +12.83 ns
recovery, typical and fast      +15.26, +16.89 ns    +15.35, +16.98 ns    +15.54, +17.08 ns
hold WNS, ``shift``             as in ``func``       as in ``func``       as in ``func``
==============================  ===================  ===================  ===================

Sign-off's least hold slack, +0.0063 ns at fast, is at the channel-estimate SRAM's data input, from
``u_picker.estimate_data[38]_reg``, a bit of the Doppler step field whose register the repair now holds
between writes. It is met after the 5% derates and the SDC's 0.05 ns of hold uncertainty on ``clk``. With
the fill, whose load slows that net, the block's least hold slack is +0.048 ns at ``u_apb.hold_wdata[3]_reg``,
and the flow, which repairs hold on the filled extraction, saw nothing to repair there. The next sign-off
figures at fast are +0.029 ns (``u_combiner.ring[15]_reg`` to ``u_codes.access_done_reg``) and +0.037 ns.

Density (``make density``) and fill:

=========  ===========  ===========  =======  =======  ===================================
layer      r7, filled   r8, filled   minimum  maximum  r8's fill
=========  ===========  ===========  =======  =======  ===================================
Activ      36.41%       36.39%       35%      55%      15,699 squares, 163,917 um2
GatPoly    23.61%       23.61%       15%               none
Metal1     42.26%       42.15%       35%      60%      163,081 shapes
Metal2     39.62%       39.72%       35%      60%      213,660 shapes
Metal3     36.07%       36.19%       35%      60%      121,539 shapes
Metal4     47.67%       47.48%       35%      60%      158,448 shapes
Metal5     48.68%       48.53%       35%      60%      212,153 shapes
TopMetal1  50.07%       50.07%       25%      70%      15,033 shapes
=========  ===========  ===========  =======  =======  ===================================

No window falls under its minimum or over its maximum, and no slit rule is broken (scripts/check_density.py:
PASS). The fill kept room around 928 upper clock nets and 492 nets of setup paths under 0.5 ns.

Own checks
----------

All ran in ``make signoff``, beside sign-off, and all pass:

=====================  ========================================================================================
check                  result
=====================  ========================================================================================
check-scan             9 chains, 7,155 scan flops (8 clk chains of 883 or 884, the pclk chain 86), every chain
                       shifts
clock-skew, slow       0.452 ns over 7,077 sinks (west 0.335, middle 0.439, east 0.451 ns); insertion delay
                       2.793 to 3.245 ns, mean 2.975 ns; alike in ``shift``
clock-skew, typical    0.309 ns (0.212, 0.293, 0.305 ns); insertion 1.777 to 2.086 ns
clock-skew, fast       0.223 ns (0.173, 0.203, 0.218 ns); insertion 1.206 to 1.429 ns
check-window           +0.418 ns, ``u_window.gen_order[0].even_lower_q`` to lane 5; 1,152 lane inputs
check-ports, slow      every group met; least setup 0.813 ns (sample inputs, at a clock gate's enable), least
                       hold 0.218 ns (APB inputs, ``u_apb.hold_wdata[3]_reg``)
check-ports, fast      every group met; least hold 0.064 ns (APB inputs, the same register)
check-fill             every corner in both modes, figures above; no slew or capacitance violation, 883,914
                       fill shapes
density                as above, PASS
check-views            PASS; no model shows more slack than the block's own at any group
four-state             no unknown control output after reset
reset-race             the core reset that meets a waiting write: PASS (run record b4)
check-floorplan        pass, utilization 45.9% at the floorplan
=====================  ========================================================================================

Skew rose from 0.387 to 0.452 ns at slow, inside the 0.6 ns limit; the middle and east thirds' latest sinks
are the window network's order and rotation registers, as in r7. The APB inputs' least hold fell from 0.231
to 0.064 ns at fast, because the budget counts from the mean arrival of ``pclk``, whose reference register is
now one of the hold registers.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/orangite_mud.toml --record -j 14`` from 09:44 to 10:39 UTC (55
minutes, most of them DRC on the filled GDS, 2,676 s, with the kit's extra rules: its log has no note that they
were left out, which the release run's has), and ``make signoff`` exited 0:

::

  PASS  lvs          12 of 12 items passed, 827 s
  PASS  drc          3 of 3 items passed, 2676 s
  figures: bench_search_cycles=2798 bench_frame_cycles=46903 synth_cells=41188 die_area_um2=3.7699e+06
    core_area_um2=3.6676e+06 cell_area_um2=9.9084e+05 wire_length_um=3.604e+06 power_mw=79.224 period_ns=8.695
    setup_slack_ns=0.26687 hold_slack_ns=0.00628 timed_endpoints=31974 exceptions=16 excepted_endpoints=1992
    max_delays_ns=28
  SIGNOFF PASS orangite_mud: 29 passed; not applicable: lock, frozen, levels, faults, record

The record that it wrote is committed as runs/signoff.csv. The release run below then ran in the same build
folder, which emptied the recording run's report folder, so the drop, the LVS counts and the timing reports
quoted here are the release run's, on the same database.

Release bars
------------

``make release-run`` (``signoff run signoff/orangite_mud.toml --release -j 14``) ran on r8's build after the
recording run, from 10:40 to 10:56 UTC, against the record that it had just written, and reads SIGNOFF PASS:
30 checks pass, the record's 17 items among them, and lock, frozen, levels and faults are not applicable.
DRC ran the kit's 590 main rules on the filled GDS (855 s), since a release of over 10,000 cells leaves the
extra rules out. LVS compared 184,435 instances, 50,947 nets and 177 ports, with no open, short or port
fault. The static drop is 0.054% on VDD (0.652 mV) and 0.062% on VSS (0.742 mV), against 0.066% and 0.075%
in r7, and power is 79.22 mW at typical on the workload (r7: 80.32 mW). The SRAMs are black boxes in DRC and
LVS.

Routed cells: 50,480 standard cells without filler cells and macros (133,947 filler cells), by a count of
the final database; design area 1,970,069 um2 (54%).
