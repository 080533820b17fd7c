r5: release 1.0 from a clean checkout
=====================================

Run r5 is release 1.0 built as the release is defined: one ``make signoff`` on 8 threads from a clean
checkout (``git clone``) of commit e060eab, in an empty build folder, with nothing in its tree changed or
touched while it ran. Commit e060eab holds the RTL, scripts and sign-off configuration of run r4; r4's tree
took some of them during its run (runs/r4_release.rst). The run began at 05:30 UTC and was not stopped.

Flow
----

=====================  ==========  ===============================================================
stage                  ended       time
=====================  ==========  ===============================================================
synthesis              05:31:51    1 min
floorplan to placed    05:36:35    5 min
scan stitch            05:38:12    95 s
clock tree             05:42:06    232 s
global route           05:50:01    473 s
detailed route         06:34:40    2,676 s
antenna repair         06:54:29    1,187 s
repair, round 1        07:53:02    3,463 s
repair, round 2        08:32:10    2,292 s
repair, round 3        08:35:38    133 s
final, GDS             08:39:18    195 s and 2 min
views                  08:42:24    3 min
=====================  ==========  ===============================================================

The flow took 3 hours 12 minutes. Its repair rounds took longer than r4's because other runs shared the
machine (the density deck and a fill trial on r4's build, and CI). With the lines that give times, memory or
paths left out, every stage's log equals r4's, but for the order of the load kinds in the tree stage's level
lines and the global placement log, whose r4 copy is that of the restart that was stopped. The results are r4's: the synthesis and final
netlists are the same byte for byte, the final DEF differs in its header only, KLayout's layout comparison
finds the two GDS files identical, and the views equal the committed ones (sign-off's ``rebuilt`` check
passes). The first repair round put in the same 42 clock-gate buffers, and the final stage reads setup
+0.101 ns and hold +0.145 ns at slow, and hold +0.050 ns at fast, as r4 did.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/orangite_mud.toml --record -j 14`` after the views. The run took
102 minutes, nearly all of them the DRC with the kit's extra rules (6,106 s, with the other checks beside it).
Its verdict is SIGNOFF PASS, and the record that it wrote equals runs/signoff.csv as committed from r4, so
git sees no change in the run's tree:

::

  PASS  slack        39 of 39 items passed, 473 s
  PASS  electrical   19 of 19 items passed, 460 s
  PASS  ir           2 of 2 items passed, 1593 s
  PASS  lvs          12 of 12 items passed, 1933 s
  PASS  drc          3 of 3 items passed, 6106 s
  figures: bench_search_cycles=2798 bench_frame_cycles=46903 synth_cells=41114 ... power_mw=79.93
    period_ns=8.695 setup_slack_ns=0.10128 hold_slack_ns=0.049705 ...
  SIGNOFF PASS orangite_mud: 29 passed; not applicable: lock, frozen, levels, faults, record

Sign-off's report (report.json) equals r4's in every item but for run times, paths and the hash of the GDS
file, whose header carries the date. Lock is not applicable because the run's tree has no lock folder beside it. ``signoff lock``, run in the
working copy of the same commit, where the lock folder is, gives LOCK PASS (0 of 1 locked files missing or
changed).

Own checks
----------

The own checks that ``make signoff`` runs after the command all pass, and make ended with exit status 0 at
10:33 UTC, 5 hours 3 minutes after it began:

::

  check_scan: PASS, 9 chains, 7156 scan flops
  clock_skew slow: PASS, skew within 0.600 ns in every third and over all sinks
  clock_skew typ: PASS, skew within 0.600 ns in every third and over all sinks
  clock_skew fast: PASS, skew within 0.600 ns in every third and over all sinks
  window_slack: PASS, the window group meets setup with 0.117 ns to spare
  check_views: PASS
  FOUR-STATE PASS: 262 checks, no unknown control output
  check_floorplan: pass

The skew lines are those of the functional mode; the shift mode's read the same. Every line that the skew,
window and views scripts print equals r4's: skew at slow 0.462 ns over all sinks (west 0.447, middle 0.444,
east 0.447 ns), 0.321 ns at typical and 0.254 ns at fast, and insertion delay 2.836 to 3.298 ns at slow.

Release bars
------------

``signoff run signoff/orangite_mud.toml --release -j 6 --out build/signoff/release`` ran on the same build
beside the recording run, from the moment the views were written, in a folder of its own. Its record check
compared the figures with runs/signoff.csv as checked out, which is r4's record and equals the one that r5
then wrote. It took 41 minutes and gives SIGNOFF PASS under the release bars:

::

  PASS  drc          3 of 3 items passed, 2250 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS orangite_mud: 30 passed; not applicable: lock, frozen, levels, faults

A release's DRC leaves out the kit's extra rules for a block of over 10,000 cells, which the recording run's
DRC ran and passed.

After the release
-----------------

Commits after e060eab add checks and trials and change no stage of the flow but the GDS stage, which now keeps
a DEF's fill cell; the flow's own DEF has none, and the GDS that the changed stage writes from r5's DEF is
identical to r5's. On r5's build, scripts/port_slack.tcl (``make check-ports``) gives r4's figures at slow and
at fast and passes.
