r6: the filled block, first whole flow
======================================

Run r6 is release 1.0's RTL and outline through the new back end: estimates before routing with the fitted
wire RC (flow/wire_rc.tcl), metal fill after the first repair round, two repair rounds with the fill in
their extraction, Activ fill in the GDS, and padded timing models. It ran ``make gds`` on 8 threads from a
clone of the working branch in an empty build folder, from 14:29 UTC. It is a development run, not the
release run: the first repair round stopped at once on OpenROAD's EST-0104 (``insert_buffer`` with both the
placement estimate and the SPEF in place), and ran again from the antenna stage with flow/eco.tcl as
changed then, which still read the SPEF a third time after setup repair. That reading is gone from the
committed script, and it changed no cell, only a report line. The fill's spacing on Metal1 and Metal2 and the
GDS stage's error exits were also changed during the run, before the stages that use them.

Flow
----

==================  =========  ================================================================
stage               time       slack at the slow corner (setup, hold), estimate or extraction
==================  =========  ================================================================
global placement    260 s
placed, repaired    72 s
clock tree          241 s      +0.008, +0.079 ns (placement estimate)
global route        323 s      -0.168, +0.107 ns after hold repair (global-route estimate)
detailed route      3,351 s
antenna repair      1,945 s    -0.642, -0.008 ns extracted (r5: -1.322 ns, TNS -33.6 ns)
repair, round 1     2,124 s    +0.134, +0.114 ns extracted, without fill
fill                111 s      -0.070, +0.139 ns extracted with the fill
repair, round 2     1,821 s    +0.132, +0.139 ns extracted with the fill (its own figure: +0.132)
repair, round 3     1,919 s    one fan-out repair; +0.133, +0.139 ns
final, GDS          244 s
==================  =========  ================================================================

Detailed routing and the antenna stage ran beside other jobs (sign-off's DRC on run f1's GDS and helpers'
trials), so their times are longer than r5's. The fitted wire RC brought the first extraction much closer to
the estimates: r5's first extraction missed by 1.32 ns with 33.6 ns of TNS, r6's by 0.64 ns at one endpoint.
The fill then cost 0.20 ns of setup on the worst path, against 0.38 ns on r5's routes (run f1), because the
drivers of the long nets were already sized for their wires. Each filled round's own figure matched the next
extraction to 1 ps.

Results
-------

The final stage, with the fill extracted as metal of VSS, reads:

::

  Extraction: 882561 fill shapes extracted as VSS
  Timing after routing slow: setup WNS 0.133 ns, TNS 0.000 ns, hold WNS 0.139 ns, TNS 0.000 ns
  Timing after routing fast: setup WNS 3.331 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns

=====================================  ================  ==================
figure                                 r5 (no fill)      r6 (filled)
=====================================  ================  ==================
setup WNS at slow, ``func``            +0.101 ns         +0.133 ns
hold WNS at slow                       +0.145 ns         +0.139 ns
hold WNS at fast                       +0.050 ns         +0.051 ns
cells (without filler cells)           50,681            50,476
design area                            1,975,030 um2     1,971,109 um2
metal fill shapes                      none              882,561
Activ fill                             none              15,699 squares, 163,917 um2
=====================================  ================  ==================

The metal fill holds Metal1 162,491, Metal2 214,508, Metal3 119,566, Metal4 158,206, Metal5 212,757 and
TopMetal1 15,033 shapes.

Own checks on r6
----------------

The own checks ran on r6's build by hand, each as make signoff runs it, with sign-off's recording run beside
them (below). With the fill extracted as metal of VSS:

=====================  =======================================================================================
check                  result
=====================  =======================================================================================
check-fill, slow       ``func`` setup +0.133 ns (``u_picker.u_best_gate`` enable), hold +0.139 ns; no slew or
                       capacitance violation
check-fill, typ        ``func`` setup +2.395 ns, hold +0.094 ns
check-fill, fast       ``func`` setup +3.331 ns, hold +0.051 ns
check-window           +0.654 ns, ``u_window.gen_order[2].even_lower_q`` to lane 5 (r5: +0.117 ns)
clock-skew, ``func``   slow 0.387 ns over all sinks (west 0.338, middle 0.353, east 0.301), insertion 2.949 to
                       3.336 ns; typical 0.228 ns (0.203, 0.212, 0.206); fast 0.169 ns (0.139, 0.163, 0.146)
check-ports, slow      every group met; least setup 0.642 ns (sample inputs, at a clock gate's enable), least
                       hold 0.448 ns (APB outputs)
check-ports, fast      every group met; least hold 0.095 ns (sample inputs)
check-scan             9 chains, 7,156 scan flops, every chain shifts
check-floorplan        pass
=====================  =======================================================================================

Sign-off on r6
--------------

``signoff run signoff/orangite_mud.toml --record -j 10`` on r6's build, from 18:16 UTC, beside the own
checks, took 108 minutes and reads SIGNOFF PASS. Its DRC and LVS read the filled GDS, metal and Activ fill
included. Its timing is that of the block without fill, since its extraction leaves the fill out, so its
setup slack is larger and its hold slack at fast smaller than the filled block's:

::

  PASS  slack        39 of 39 items passed, 261 s
  PASS  ir           2 of 2 items passed, 1492 s
  PASS  lvs          12 of 12 items passed, 1810 s
  PASS  drc          3 of 3 items passed, 6247 s
  figures: ... power_mw=80.318 period_ns=8.695 setup_slack_ns=0.34793 hold_slack_ns=0.040763 ...
  SIGNOFF PASS orangite_mud: 29 passed; not applicable: lock, frozen, levels, faults, record

The static drop is 0.066% on VDD (0.79 mV) and at most 0.075% (0.90 mV) on either rail. The record it wrote
is runs/signoff.csv as now committed. r6 is not a release: it ran from a working tree that changed during the
run (above), and no ``make release-run`` was made on it.
