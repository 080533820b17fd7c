Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with both
corners' Liberty loaded, placement parasitics and ideal clocks, so hold is before any hold repair. Area is
OpenROAD's design area (cells and macros), or the die area where so marked. Overflow is global routing's,
and DRC counts the detailed router's own markers until a KLayout deck has run.

======  ==========  ========  ========  ========  ========  =====  ============  ==========================
run     stage       WNS (ns)  TNS (ns)  hold WNS  overflow  DRC    area (mm2)    record
======  ==========  ========  ========  ========  ========  =====  ============  ==========================
p1      placed      -0.939    -28.68    -0.728    not run   --     1.887         p1_chip_broadcast.rst
p2      placed      -0.113    -0.798    -0.721    not run   --     1.874         p1_chip_broadcast.rst
p3      placed      -0.141    -0.301    -0.722    not run   --     1.859         p3_adder_tree.rst
b1      bench       --        --        --        --        --     --            b1_rank_order.rst
c1      check       --        --        --        --        --     --            c1_four_state.rst
c2      check       --        --        --        --        --     --            c2_flow_checks.rst
b2      bench       --        --        --        --        --     --            b2_survivors.rst
r0      routed      -0.682    -11.04    -0.138    0         0      3.827 (die)   r0_first_routed.rst
r1      signoff     -0.682    -11.04    -0.138    0         0      3.827 (die)   r1_first_full.rst
r2p     placed      +0.030    0         -0.719    not run   --     1.870         r2_frozen_rtl.rst
r2      signoff     +0.036    0         +0.102    0         0      3.840 (die)   r2_frozen_rtl.rst
b3      bench       --        --        --        --        --     --            b3_survivors.rst
r3a     routed      -0.516    -7.006    -0.283    0         0      --            r3_six_lanes.rst
r3p     placed      +0.216    0         -0.712    not run   --     1.826         r3_six_lanes.rst
r3      signoff     +0.013    0         +0.169    0         16     3.770 (die)   r3_six_lanes.rst
r4      signoff     +0.101    0         +0.145    0         0      3.770 (die)   r4_release.rst
r5      signoff     +0.101    0         +0.145    0         0      3.770 (die)   r5_release.rst
f1      routed      -0.038    -0.038    +0.187    0         0      3.770 (die)   f1_fill_trials.rst
r6      signoff     +0.133    0         +0.139    0         0      3.770 (die)   r6_fill.rst
r7      signoff     +0.133    0         +0.139    0         0      3.770 (die)   r7_release.rst
b4      bench       --        --        --        --        --     --            b4_rtl_repairs.rst
r8      signoff     +0.205    0         +0.173    0         0      3.770 (die)   r8_release.rst
======  ==========  ========  ========  ========  ========  =====  ============  ==========================

The placements p1 to p3 ran the same flow (make reports) on 8 threads in about 9 minutes, with a core of
3,608.6 by 1,031.9 um at 46.0% utilization at the floorplan. Run r2 is the frozen RTL in the frozen outline
(a core of 3,607.68 by 1,035.72 um), and its signoff row gives sign-off's figures on extracted wires with
propagated clocks. Its placement (r2p) needed no setup repair. From r2 on, runs/signoff.csv holds the
figures of the last whole sign-off run, and the check ``record`` holds later runs to them.

Run r3 is the 6-lane RTL in its own frozen outline (a core of 3,580.32 by 1,024.38 um), timed with the kit's
Liberty (0.1.4); r3a was a trial of an earlier 6-lane RTL whose row gives its first extraction, and r3p is
r3's placement.

Run r4 is r3's RTL and outline with the grid stage's TopVia1 fix and the clock gates' balance in the repair
rounds, and runs/signoff.csv holds its figures. Run r5 is release 1.0: one ``make signoff`` from a clean
checkout of commit e060eab, whose results equal r4's and whose record equals r4's.

Runs f1 and r6 carry metal fill, and their rows give the slack with the fill extracted as metal of VSS. f1 is
the fill stage and the filled repair rounds tried on r5's own routes, and its row is its final stage before
the repair rounds stopped swapping pins. r6 is the first whole flow of the filled block, with the fitted wire
RC. Sign-off passes on it, with DRC and LVS on the filled GDS, and runs/signoff.csv now holds its figures,
which are those of the block without fill (runs/r6_fill.rst).

Run r7 is release 1.1: one ``make signoff`` from a clean checkout of commit 8f284e4, with the fill extracted
as metal of VSS in its row. Sign-off and the release bars pass on it, every own check passes, and its
record differs from r6's only in the sixth digit of three figures (runs/r7_release.rst).

Run b4 is the bench record of the two RTL repairs made after release 1.1. Run r8 is release 1.2: that RTL
through release 1.1's flow from a clean checkout, ``make gds views`` at commit f7df7a5 and ``make signoff`` at
f65653f, with the fill extracted as metal of VSS in its row. Sign-off and the release bars pass on it, and
every own check passes; runs/signoff.csv holds its figures (runs/r8_release.rst).
