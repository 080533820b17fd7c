Design review
=============

The plan was read against the requirements for faults in ordinary operation, at limits, at errors and
mode changes, and against its budgets. Each fault below was shown with a worked case, and the plan now
carries the fix. The last column names the test or run that covers it, and what has not run yet is marked
open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One path at delay 100 puts about half its energy at 99 and 101. Keeping the four strongest delays
       kept 99, 100, 101 and a sidelobe, and cancellation left over half of the user's power in the
       residual.
     - serious
     - The picker keeps only delays that no stronger kept neighbour rules out (Orangite-MUD
       specification, Path picker).
     - bench run ``neighbours`` (both frames, the second with paths at 31, 95 and 159); model test of the
       residual power after cancellation
   * - R2
     - At delay 37 (r = 5) one signed term a row changed all eight samples, including 32 to 36 before the
       path and 7,717 to 7,719 after it, and a weak user whose pilot overlapped them got a gain error of
       several percent.
     - serious
     - Each sample gets add, subtract or nothing. The first r samples of a row take the previous group's
       term.
     - bench runs ``edges`` and ``backpressure`` (delays 0, 10, 37 and 255)
   * - R3
     - ``Re(conj(gain) * y)`` grows with the square of the amplitude. Across four users 18 dB apart one
       fixed shift saturated the strongest user or rounded the weakest to 0 and +1 or -1.
     - serious
     - A shift per user from its own pilot sum, so that the pilot's soft value is 64 to 127. The decision
       is the sign of the unrounded sum, and zero decides +1.
     - bench runs ``workload`` (18 dB spread) and ``corner`` (exact-zero sum); model test of the pilot range
   * - R4
     - A core reset after 1,000 beats made the writer take beat 1,001 as beat 0, and every later frame
       stayed 1,000 beats out of place.
     - serious
     - ``smp_first`` marks a frame's first beat. A load starts only at such a beat, and one in mid-load
       restarts it and sets ``EVENTS.load_restart``.
     - bench run ``reset_core`` (reset in mid-load, marker in mid-load)
   * - R5
     - With no idle state and the front end always holding a frame, every APB memory access got an error
       or raced the writer on a single-port bank.
     - serious
     - An idle phase after reset and after a frame that ends with ``run`` clear. Memory windows are open
       only in idle, judged in the core domain, and the scheduler never leaves idle during a memory access.
     - bench run ``registers`` (busy, idle, access right after ``run`` is set)
   * - R6
     - A clock trunk driven from the west end differs by 0.8 to 1.8 ns between taps 3,050 um apart,
       against a skew target of 0.6 ns.
     - serious
     - The clock is fed to the middle of the strip and branches there as a balanced H-tree, which the tree
       builder roots at the sinks' centre (the specification, Clock tree).
     - scripts/clock_skew.tcl after routing: 0.492 ns at slow, 0.275 ns at typical and 0.195 ns at fast,
       in both modes (run r2)
   * - R7
     - The combiner stepped the NCO per window of the path and the regenerator per memory row, so at
       r = 7 seven of eight samples were rotated one step apart.
     - minor
     - Both step the phase once per 8-sample group of the path.
     - bench run ``doppler`` (non-zero step, delay mod 8 = 7)
   * - R8
     - At base 0 in cycle 1 the rows are 1 (odd) and 2 (even). Rotating the even-odd pair by 0 gave lane 0
       samples 16 to 23 instead of 8 to 15.
     - minor
     - The rows are ordered by which bank holds the lower row before the rotation, which in cycle c is by
       (base + 8c) mod 16 in all.
     - every bench run with symbols; the ``window`` path group at placement
   * - R9
     - At 6, 7 or 9 lanes a pass may need three rows, two in one bank, and the last pass reaches delays
       of up to 260.
     - minor
     - A prefetch cycle, a lane valid flag, and lanes past 255 kept out of the picker.
     - superseded by the staggered windows of the lane-count change below, which need no third row (L1 to
       L6)
   * - R10
     - The window's farthest bit travels about 2 mm, not 1.2 mm.
     - minor
     - The plan states 2 mm. Timing still closes at an estimated 2.8 ns.
     - scripts/window_slack.tcl after routing, with the select copies in the group: +1.138 ns at slow
       (run r2)
   * - S1
     - Paths at delay 10 (amplitude 80) and 12 (amplitude 100) give energies of about 40,960, 46,080 and
       51,200 at 10, 11 and 12. The first picker rule kept 10, let 11 replace it and 12 replace 11, and lost
       the path at 10 even with free slots. With the amplitudes swapped both paths were kept.
     - serious
     - The picker keeps the four strongest delays of which no two are within one sample, chosen strongest
       first, and decides each delay from its neighbours seven delays later.
     - bench run ``neighbours``; model test that the streaming picker equals the plain definition
   * - S2
     - The search runs on the frame as loaded. A user 18 dB below the strongest sits at the level of the
       strong user's cross-correlation sidelobes (31/255 of its peak), so its paths can rank below empty
       delays. In the model's ``workload`` case user 4 at -18 dB loses its paths and 8 of its 14 decisions
       are wrong in each frame, and in ``sixteen`` user 10's single path falls just below its fourth pick.
     - serious
     - None in this plan. The frame sequence searches every user before any cancellation. Searching each
       user again on the residual before its combining passes would add about 2,100 cycles a user. The
       soft symbols still match the model bit for bit, so the bench is not affected.
     - open: listed as a weakness; the model's case summaries give the figures

Lane count change
-----------------

The change from 8 to 6 lanes with staggered windows was read against the requirements, the plan and the
8-lane specification before the RTL was written (L1 to L6), and the RTL was then read against the
specification for faults (V1 to V3). The staggered-window arithmetic held in both readings: the late lanes
at each r, their samples and chips, the 22 passes of 65 cycles, the last pass, and combining at every
d mod 8. The cases named below were each run on a copy of the RTL with the fault they target, and failed
there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - 8 lanes gave 43,866 cells against the planned 31,000, while 6 lanes come nearer. The 8-lane build was
       kept only because the search-time limit was written for 8 lanes.
     - serious
     - 6 lanes with staggered windows, and the search-time limit scaled to 2,806 cycles.
     - synthesis at 6 lanes, 41,122 cells (Orangite-MUD specification, Floorplan); ``FIGURE
       search_cycles`` 2,798 in every bench run
   * - L2
     - The 8-lane core of 3,607.68 by 1,035.72 um gives 44.9% at 6 lanes, and the floorplan stage stops at
       more than half a point from 46%.
     - serious
     - The outline is derived from the 6-lane synthesis at 46% and 3.5, and frozen with the RTL.
     - floorplan stage on flow/outline.tcl (45.9%), scripts/check_floorplan.py on the placed block
   * - L3
     - The rotation came from a static register, so with r changing at every pass boundary the last row
       pairs of a pass were rotated by the next pass's r.
     - serious
     - The rotation and the late flags travel with each request through the issue, pin, access and read
       stages.
     - case ``residues`` (paths either side of a boundary at every r); on a copy with the rotation taken at
       capture, 15 of 16 bench runs failed, ``residues`` on a stored energy
   * - L4
     - A search-time limit of 2,827 would also pass a scheduler that runs every pass at 65 cycles (about
       2,817).
     - minor
     - The limit is 2,806, the 2,774 read cycles and the 8-lane build's 32 cycles of fill.
     - the bench's SEARCH_CYCLES window of 2,774 to 2,806, equal in every frame; on a copy with every pass at
       65 cycles, 15 of 16 runs failed at 2,819. One extra 65-cycle pass (about 2,799) is not caught at the
       ports; the model's test of the pass plan covers the plan only
   * - L5
     - At r = 6 the energies arrive as 000111 and then 111000, which the picker's check of equal arrival
       took as an error.
     - minor
     - The picker's assertion expects the on-time lanes together and the late lanes exactly one cycle later.
     - on a copy with a late lane's energy two cycles late, the assertion fired in 15 of 16 runs
   * - L6
     - A 2:1 chip select after the chip register put a mux in front of 48 sign-select inputs on a path with
       41 ps at slow.
     - minor
     - The late chips are chosen ahead of each lane's chip register, from the lane's copy of the previous
       cycle's chips, and each sample is signed on its way into the lane input register.
     - lane paths at placement of run r3: +0.216 ns at slow; case ``late_lanes``, which failed on a copy that
       signs late lanes with the current chips (11 of 16 runs)
   * - V1
     - Each late flag was one register in the scheduler driving about 300 selects in a lane 1.5 mm away,
       the structure that missed setup and slew in run r1.
     - minor
     - The lanes hold the late flag in keep copies, one for each sample and one for the controls, loaded
       when the row pair is captured.
     - sign-off's electrical check on run r3 (no violation); the window group at placement (+0.999 ns) and
       after routing (+0.013 ns, on a bank-order copy's path, not a late flag's)
   * - V2
     - At 6 lanes lane 2 is never late, but its late selects were built, since the pass base has no reset.
     - minor
     - A lane that no pass base makes late is tied on time at elaboration.
     - the 6-lane netlist has late copies in lanes 3 to 5 only
   * - V3
     - The specification's floorplan still gave the 8-lane outline as frozen.
     - minor
     - The Floorplan section gives the 6-lane synthesis and the derived outline.
     - the floorplan stage
