Orangite-MUD specification
==========================

Orangite-MUD is the multiuser detector of the gateway modem. Up to 16 seabed nodes share one band, each
spread by its own 255-chip Gold code. The block takes one frame of 8,192 complex samples from the receive
front end, searches every active user's code over 256 delays, keeps four paths per user, and then takes
the users one at a time, strongest first. For each user it combines the four paths into 15 soft symbols
and subtracts the user's regenerated signal from the stored frame, so that each weaker user is combined
against less interference (successive interference cancellation).

The block is one flat level, ``orangite_mud``, in IHP SG13G2. The core clock ``clk`` runs at 115 MHz at the
slow corner (1.08 V, 125 C). The APB slave runs on its own clock ``pclk`` at 50 MHz. Eight SRAM macros hold
the frame, the codes and the channel estimates. What is seen at the ports and registers is given in the
interface specification (Orangite-MUD interface specification). Every arithmetic rule below is implemented
bit-exactly by the Python reference model in ``model/``, and the testbench compares the soft symbols with it.

Signal format and frame
-----------------------

A sample is 24 bits, with I in bits 23:12 and Q in bits 11:0, both 12-bit two's complement. The front end
delivers two samples a beat, and a frame is 4,096 beats. Sample ``n`` of the frame (``n`` = 0 to 8,191)
is written ``x[n]`` below.

Each user's code is stored as 256 chips, the 255-chip Gold code with one chip appended. A chip bit of 0
stands for +1 and a bit of 1 for -1. A chip lasts two samples, so a symbol of 256 chips is 512 samples.
A user transmits 15 symbols starting at its path delay ``d`` (0 to 255). Symbol 0 is a known +1 pilot.
The last 512 samples of the frame are a guard that holds the tail of a path with a delay of up to 255.

For a path with delay ``d``, sample ``n`` has the offset ``o = n - d``. It is part of the path when
``0 <= o < 7,680``, and then belongs to group ``c = o div 8`` (0 to 959), symbol ``s = o div 512`` (0 to
14) and chip ``(o div 2) mod 256``. Groups are the 8-sample steps in which the hardware works. The sign
``code(u, o)`` is +1 or -1 as the chip bit of user ``u`` at chip ``(o div 2) mod 256`` is 0 or 1.

Frame sequence
--------------

The scheduler runs the frame in these phases.

0. Idle, after reset and after a frame whose end finds the run bit clear. ``smp_ready`` is low. The
   code and channel-estimate memories are open to APB only in this phase.
1. Load. 4,096 beats are written into the residual buffer, starting at a beat marked by ``smp_first``.
2. Search. Each user in the user mask is searched, in ascending user number, over delays 0 to 255 on the
   frame as loaded. The path picker keeps each user's four paths and writes them to the channel estimates.
   Because no user has been cancelled when it is searched, a user more than about 10 dB below a stronger
   one can lose its paths to that user's cross-correlation (Orangite-MUD design review, item S2).
3. Rank. The searched users are ordered by energy.
4. Detect. For each user in rank order: four combining passes, one per path, then 15 soft symbols on
   the ``sym_`` port, then four regeneration passes that subtract the user's signal from the residual.
5. Done. The frame-done event is raised, and the scheduler returns to load, or to idle when the run bit
   is clear. Done lasts one cycle, and with run set ``smp_ready`` is high from the next cycle.

The residual buffer holds the frame from load to the end of detection, and every combining pass reads it
as the regeneration passes of the stronger users have left it.

Arithmetic
----------

The notation below is the model's. ``a >> k`` is an arithmetic shift (floor division by ``2**k``).
``sat_w(v)`` limits ``v`` to the range of a ``w``-bit two's-complement number. Products are rounded half
up, so that ``round_k(v) = (v + 2**(k-1)) >> k``. A complex value has an I and a Q part, and each rule is
applied to both.

Search
~~~~~~

For user ``u`` and delay ``d``, the 512 samples of the pilot are correlated in 8 blocks of 64 samples:

``A(d, b) = sum over o = 64b .. 64b+63 of code(u, o) * x[d + o]``, for ``b`` = 0 to 7,

``E(d) = sum over b of ( |A_I(d, b)| + |A_Q(d, b)| )``.

In hardware a lane forms the signed sum of 8 samples in one cycle (16 bits), adds 8 of them in a 20-bit
coherent accumulator, and adds the magnitudes of the 8 blocks into a 24-bit energy. None of these sums
can overflow, so no saturation is needed. The search has no Doppler derotation.

Path picker
~~~~~~~~~~~

A path that lies at delay ``d`` also shows about half its energy at ``d - 1`` and ``d + 1``, because a chip
is two samples long. The picker therefore keeps the four strongest delays of which no two lie within one
sample of each other, chosen strongest first. This is the rule:

1. Delays are ordered by strength. Delay ``a`` is stronger than delay ``b`` when ``E(a) > E(b)``, or when
   the energies are equal and ``a < b``.
2. Starting from the strongest delay, each delay is kept unless a stronger neighbour (``d - 1`` or
   ``d + 1``) has been kept. This gives the set ``S``.
3. The four strongest members of ``S`` are the user's paths, numbered 0 to 3 from the strongest.

As an example, take two in-phase paths at delays 10 and 12 with amplitudes 80 and 100. Delay 11 sees half
of each, and the energies at 10, 11 and 12 are about 40,960, 46,080 and 51,200. Delay 12 is kept, which
rules out 11, and delay 10 is kept as well, because its only stronger neighbour (11) was not kept. With the
amplitudes swapped the same two delays are kept.

The hardware sees the delays in ascending order, six at a time, and decides each delay seven delays
later. Membership in ``S`` follows from neighbours alone. Let ``L(d)`` be true when ``d = 0``, when
``d - 1`` is not stronger than ``d``, or when ``L(d - 1)`` is false. Let ``k`` be the smallest number of
at least 1 for which ``d + k > 255`` or ``d + k`` is not stronger than ``d + k - 1``. Then ``d`` is in ``S``
exactly when ``L(d)`` holds and ``k - 1`` is even. When ``k - 1`` is larger than 6, ``d`` lies on a rising
run whose peak is at least 7 delays away, and the peak and three more members of ``S`` on that run are
stronger than ``d``. Such a delay can never be among the four, so the picker drops it without waiting for
the peak. The decided members enter a list of four, sorted by strength, which a weaker member cannot enter.

Each path is written to the channel estimates with its delay, a gain of zero, the user's Doppler step,
and the energy bits 23:8. The step is read from the APB register once, when the user's first path is
written, so the four paths always share one step. Users are ranked by the sum of their four
stored 16-bit energies, the larger first, and the lower user number first at equal sums.

Doppler phasor
~~~~~~~~~~~~~~

Each user has a 16-bit Doppler step ``f`` (the register ``DOPPLER``). For group ``c`` of a path, the phase
is ``phase(c) = (c * f) mod 65,536`` and the phasor is ``P(c) = (COS[i], SIN[i])`` with
``i = phase(c) >> 8``, ``COS[i] = round(2047 * cos(2 pi i / 256))`` and ``SIN[i] = round(2047 * sin(2 pi i /
256))``. None of these values lies halfway between two integers. The phase starts at zero for group 0 of
every path, and the combiner and the regenerator use the same phasor for a group. The phase steps once per
group of the path, not per memory row.

Combining
~~~~~~~~~

For path ``p`` of user ``u``, with delay ``d`` and step ``f``, each group gives a 16-bit tree sum and its
derotated value:

``T(c) = sum over k = 0..7 of code(u, 8c + k) * x[d + 8c + k]``,

``D_I(c) = sat_12(round_14(T_I * COS[i] + T_Q * SIN[i]))``,

``D_Q(c) = sat_12(round_14(T_Q * COS[i] - T_I * SIN[i]))``.

The symbol sums are ``y(s) = sum over c = 64s .. 64s+63 of D(c)`` (18 bits). The pilot gives the path gain
``g = round_6(y(0))``, which always fits 12 bits because ``|y(0)|`` is at most 64 x 2,048. Over the four paths, in path order, the combiner accumulates

``Z(s) = sum over p of ( g_I * y_I(s) + g_Q * y_Q(s) )`` for ``s`` = 0 to 14,

in 34-bit sums that start at zero for every user. ``Z(0)`` is never negative.

Soft symbols and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Users arrive at different powers, and ``Z`` grows with the square of the amplitude, so each user is scaled
by its own shift. Let ``bits(v)`` be the number of bits of ``v >= 0`` (``bits(0) = 0``), and
``k = max(0, bits(Z(0)) - 7)``. The soft symbol is ``v(s) = sat_8(Z(s))`` for ``k = 0``, and
``v(s) = sat_8(round_k(Z(s)))`` otherwise. The pilot's soft value thus lies in 64 to 127 for every user
whose ``Z(0)`` is at least 64. The decision of symbol ``s`` is the sign of the unrounded ``Z(s)``, and a
sum of exactly zero decides +1. The decision bit ``delta(s)`` is 1 for -1.

Regeneration
~~~~~~~~~~~~

For each path of the user in path order, with its delay ``d``, gain ``g`` and step ``f``, each group gets
one complex term

``t_I(c) = sat_12(round_11(g_I * COS[i] - g_Q * SIN[i]))``,

``t_Q(c) = sat_12(round_11(g_I * SIN[i] + g_Q * COS[i]))``,

and every sample ``n = d + 8c + k`` of the path is updated in place. With ``sigma`` the exclusive-or of
the chip bit at offset ``8c + k`` and ``delta(c div 64)``, the sample becomes ``sat_12(x[n] - t(c))``
when ``sigma`` is 0 and ``sat_12(x[n] + t(c))`` when it is 1. Samples outside the path's 7,680 are left
unchanged. Each path is applied to the residual as the previous path left it.

A memory row does not start at a group edge unless ``r = d mod 8`` is zero. In a row the first ``r``
samples belong to the previous group and take its term, phasor and decision. For example, with
``d = 37`` the first row read holds samples 32 to 39; samples 32 to 36 lie before the path and keep their
values, and 37 to 39 take group 0's term. The last row, which holds samples 7,712 to 7,719, changes only
samples 7,712 to 7,716.

Memories
--------

==================  ==========================================  ===================================
memory              macro                                       organization
==================  ==========================================  ===================================
residual buffer     6 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``     even and odd banks of three macros
codes               ``RM_IHPSG13_1P_256x16_c2_bm_bist``         word ``16u + chip div 16``
channel estimates   ``RM_IHPSG13_1P_64x64_c2_bm_bist``          word ``4u + p``
==================  ==========================================  ===================================

Global row ``m`` holds samples ``8m`` to ``8m + 7``. It is row ``m div 2`` of bank ``m mod 2``, and sample
``8m + k`` is bits ``24k + 23 .. 24k`` of the 192-bit bank word, which the three macros of a bank hold as
bits 63:0, 127:64 and 191:128. Bit ``j`` of code word ``w`` is the chip bit of user ``w div 16`` at chip
``16 (w mod 16) + j``.

A channel-estimate word holds one path.

========  ============  ====================================================
bits      field         written by
========  ============  ====================================================
7:0       delay         path picker
19:8      gain I        combiner, after the pilot of the path's pass
31:20     gain Q        combiner
47:32     Doppler step  path picker, from the user's ``DOPPLER`` register
63:48     energy        path picker, bits 23:8 of ``E(d)``
========  ============  ====================================================

Each macro wrapper ties ``A_DLY`` to 1, as the macro's datasheet asks, and holds the BIST port inactive.

Search and combining passes
---------------------------

The window network reads one even and one odd row each cycle, orders them by which bank holds the lower
row and rotates the 16 ordered samples by ``r = b mod 8``, where ``b`` is the pass's base delay. It drives
all 16 rotated samples (384 bits) to the lanes. In cycle ``c`` of a pass the rows are ``b div 8 + c`` and
the next one, and the lower row is in the even bank when ``b div 8 + c`` is even. For example, at base 0
in cycle 1 the rows are 1 (odd bank) and 2 (even bank), and lane 0 takes samples 8 to 15 of row 1.

The build has 6 lanes (``LANES = 6``; the RTL and the model take 6 to 9). A search pass has base
``b = 6p`` (``p`` = 0 to 42) and lane ``l`` correlates delay ``b + l``. For group ``c`` the lane needs
samples ``r + l`` to ``r + l + 7`` of the row pair, which the pair holds when ``r + l <= 8``. The lane then
takes the 8 rotated samples that start at ``l`` and is on time. When ``r + l > 8`` the lane is late: in
cycle ``c`` it takes samples ``r + l - 8`` to ``r + l - 1`` of the same pair, which are its window for group
``c - 1``, and signs them with the previous cycle's chips. A late lane skips cycle 0, and a pass with a late
lane reads one more row pair (cycle 64), in which the on-time lanes are idle. One two-row read a cycle
thus serves any lane count from 6 to 9 with at most one cycle of stagger, and no third row is held.

===========  =====  ============  ===========  ======
pass ``p``   ``r``  late lanes    read cycles  passes
===========  =====  ============  ===========  ======
0 mod 4      0      none          64           11
1 mod 4      6      3, 4, 5       65           11
2 mod 4      4      5             65           11
3 mod 4      2      none          64           10
===========  =====  ============  ===========  ======

A user's search is therefore 43 x 64 + 22 = 2,774 read cycles, and the 43 passes run back to back, so the
pipeline fill is paid once per user. The last pass (base 252) also runs 65 cycles. Its lanes 4 and 5
would test delays 256 and 257, which wrap in the 8-bit delay field, so they are kept out of the picker.
``search_cycles`` counts from the user's first residual read request to the picker's last
channel-estimate write request, and must stay at or under 2,806, which is the 2,774 read cycles and the
same 32 cycles of fill as the 8-lane build. The RTL takes exactly 2,798 cycles, 24 cycles from the last read
to the picker's last write, whatever the frame, and the testbench holds it to that figure.

The rotation and each lane's late flag belong to the row pair that was requested. They travel with the
request through the pin, access and read stages, because ``r`` changes at every pass boundary (0, 6, 4,
2) while the last rows of the previous pass are still in flight. A late lane's chips are chosen ahead of
its chip register, from its own copy of the previous cycle's chips, so that the sign-select and adder tree
see no extra mux. A late lane's energy is ready one cycle after the on-time lanes' energies, and the picker
takes the lanes in delay order, so its decisions are those of a picker that sees every delay in ascending
order. The picker's assertion expects the on-time lanes' energies together and the late lanes' exactly one
cycle later.

A combining pass uses lane 0 alone, with the base at the path delay and ``r = d mod 8``, for 960 cycles.
Lane 0 is never late. Lanes 1 to 5 are gated off. The combiner takes lane 0's tree sum each cycle.

The lane count follows the sizing rule, which takes the count from 6 to 9 whose cell count comes nearest
the planned 31,000 cells. The trial synthesis gave 44,030 cells at 8 lanes, about 2,090 of them a lane,
so 6 lanes (about 39,900) is the nearest. At other lane counts the limit is the pass plan's read cycles
plus the same 32 cycles (1,913 at 9 lanes).

Pipeline and timing budget
--------------------------

Every request to a residual bank passes through a register placed at the macro pins, and every read
lands in a read register placed against the macro data pins. The stages are named by cycle after the
scheduler issues a request in cycle ``q``:

=====  ======================  ==================================================
cycle  stage                   contents
=====  ======================  ==================================================
q      issue                   the scheduler drives a bank's request
q+1    pin                     the pin registers drive the macro; read or write edge at the end
q+2    access                  macro read access
q+3    read                    ``u_window.read_even_q``, ``u_window.read_odd_q``
q+4    lane input              ``window_q`` of each lane, code sign-select and adder tree
q+5    tree                    tree sum register, then the coherent accumulate
=====  ======================  ==================================================

The 512x64 macro's read access at the slow corner is 6.42 to 6.56 ns, or about 6.9 ns with the 5% late
derate, against a period of 8.695 ns less 0.261 ns of setup uncertainty. That leaves about 1.5 ns for the
wire, the register's setup and the clock offset. The read registers must therefore sit against the data
pins with nothing between. The macro clock pins may lead the read registers by up to 0.3 ns inside the
skew budget. Addresses and write data leave from registers at the pins and have about 7 ns to spare.

Window-network paths run from the read registers through the bank order and rotation muxes to the lane
input registers in one cycle. They meet setup with no exception and are reported as the path group
``window``. The bank order and the rotation are registered in copies, one bank-order register for each pair
of row positions ``k`` and ``k + 8`` and one one-hot rotation register for each window sample, so that a
select bit drives 48 mux inputs or 24 AND inputs. A single pair of select registers drove about 360 each,
and its buffer tree missed setup by 0.68 ns after routing (run r1). The farthest window bit travels about
2 mm, from the west bank's first data pin to the far lane. The coherent accumulate is one 20-bit add in a
single-cycle loop.

Residual read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

A regeneration pass reads one row a cycle, in ascending order and so from alternate banks. The stages
from the read edge are: read register, contribution (each sample gets ``+t``, ``-t`` or nothing), subtract
and saturate, the write-back pin register, and the write edge. That is 5 cycles from the bank's read edge
to its write edge, against a limit of 6. The count must be odd, so that the write of a row falls in a
cycle that reads the other bank. A row read in cycle ``q`` is written in cycle ``q + 5``, while the
other bank reads row ``m + 5``.

Each pass touches a row once, and the scheduler lets the 5-cycle pipeline drain between passes and
between phases. This drain is the whole hazard window. A read of a row whose write is still in flight must
never be issued, and the RTL asserts this.

Throughput
~~~~~~~~~~

A frame with four users takes about 4,100 cycles to load (one beat a cycle), 4 x 2,806 to search,
4 x 4 x 960 to combine and 4 x 4 x 961 to regenerate, plus the fills and 60 soft symbols, which is about
47,000 cycles or 0.41 ms. The registers ``FRAME_CYCLES`` and ``SEARCH_CYCLES`` report the measured figures,
and the testbench prints them as ``FIGURE frame_cycles`` and ``FIGURE search_cycles``.

Clocks, resets and test
-----------------------

Every register in the core is clocked by ``clk``, through a ``mud_clock_gate`` where its group has an
enable. Lanes, the combiner and the regenerator are gated off outside their phases. The APB slave runs on
``pclk``. All core registers, the APB register file included, sit in the ``clk`` domain. An APB access is
passed to the core by a four-phase request and acknowledge handshake whose two signals cross through
``mud_sync`` (two flip-flops). The address, write data, read data and error are held stable while the
handshake signal that qualifies them is asserted, so they cross without a synchronizer. The interrupt and
the core's out-of-reset flag reach ``pclk`` through ``mud_sync`` as well.

Both resets are asserted asynchronously and released through ``mud_reset_sync`` in their own domain.
The minimum reset length and what a reset of one domain alone does are given in the interface
specification.

Full scan uses 9 chains: chains 0 to 7 on ``clk``, chain 8 on ``pclk``, none mixing clocks and none ending
on a synchronizer's first stage. ``test_mode`` enables every clock gate and takes both resets around their
synchronizers. The scan ports are declared in the RTL with ``scan_out`` tied low, and the chains are
stitched after placement, by location. Scan shift runs at 25 MHz on both clocks (mode ``shift``).

Clock and mode summary:

=======  ======  ===========  ===================  ==============
clock    mode    period       setup uncertainty    hold
=======  ======  ===========  ===================  ==============
clk      func    8.695 ns     0.261 ns (3%)        0.05 ns
pclk     func    20 ns        0.6 ns               0.05 ns
both     shift   40 ns        1.2 ns               0.05 ns
=======  ======  ===========  ===================  ==============

Timing is met at the slow corner (setup and hold) and at the fast corner (hold), in both modes, with 5%
derates early and late on cells and nets. The standard cells are timed with the kit's own Liberty (revision 0.1.4) in
synthesis, in every flow stage, at sign-off and in the hand-off timing models. The flow platform's older copy
(0.1.3) is about 0.3 ns faster on the longest paths and is not used.

Floorplan
---------

The block is a strip of about 3.5:1 with its long axis east to west, between the receive front end to the
south and the modem controller to the north. The die has no room for a squarer block.

The planned cell area is 0.6 mm2 (31,000 cells). The macros add 0.98 mm2: six banks of 150,102 um2,
28,127 um2 for the codes and 50,489 um2 for the channel estimates. At 46% starting utilization, counted as
standard-cell area after synthesis plus macro area over core area, the core is
(0.6 + 0.98) / 0.46 = 3.43 mm2, which a 3,470 by 990 um core gives at a ratio of 3.5.

The trial synthesis gave 44,030 cells at 8 lanes, and the lane count was set to 6 by the sizing rule
(Search and combining passes). The RTL is frozen at 6 lanes together with the outline. Its synthesis gives
41,122 cells, of which 39,632 remain once synthesis buffers are removed at the floorplan, with 0.705 mm2 of
cell area. The core is therefore (0.705 + 0.979) / 0.46 = 3.66 mm2. The floorplan script derives the outline
from the netlist at 46% and a ratio of 3.5, on the site and row grid, and the frozen result is a core of
3,580.32 by 1,024.38 um and a die of 3,600.48 by 1,047.06 um, which adds about 10 um on each side for the
pins. flow/outline.tcl holds these figures, and the floorplan stage stops if a netlist moves the
utilization by more than half a point. The 8-lane outline (a core of 3,607.68 by 1,035.72 um) would have
given about 44% and was not kept.

::

  north: apb_, sym_ pins (x < 200)  [64x64 estimates, R0]     [odd 0 R0][odd 1 R0][odd 2 R0]
  west   +----------------------------------------------------------------------------------+
  clk    | APB slave, scheduler, picker,    | read registers, window network, read registers  |
  resets | combiner, regenerator, NCO       | lanes in the channel's middle                   |
  scan   | sample writer (south-west)       | subtract and write-back registers at the pins   |
         +----------------------------------------------------------------------------------+
  south: smp_ pins (x < 700)        [256x16 codes, MX]        [even 0 MX][even 1 MX][even 2 MX]

The six 512x64 macros (784.48 by 191.34 um, signal pins on Metal2 along one long edge) take the east
2,460 um. The even bank lies flush with the south core edge, flipped (MX) so that its pins face north,
and the odd bank flush with the north edge (R0), pins facing south. The channel between them is about 600
um tall and holds the read registers along both pin edges, the window network, the lanes around the middle
of the channel and the per-sample subtract and write-back registers near the pins. Sample ``k`` of both
banks lies at the same x, so the subtract stays in its column and only one complex term and 8 sign bits
a row cross the strip. The west flank (about 1,000 um) holds the control, the combiner and the two small
macros, each flush with a core edge and its pins toward its users. No macro is rotated by 90 degrees.

Signal routing uses Metal1 to Metal5. TopMetal2 belongs to the chip and carries nothing of the block.

Power grid
----------

The grid has Metal1 rails, Metal5 straps along the strip and TopMetal1 straps across it, with the block's
supply pins on TopMetal1. Each SRAM's Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by Metal5
stripes of a macro grid. The static drop is at most 3% per rail (32 mV at 1.08 V), fed where the chip's
TopMetal2 straps cross the block's TopMetal1 straps. The strap pitch that the chip is assumed to use is
given in the integration notes.

Clock tree
----------

``clk`` enters at the west pin at mid-height (y = 549 um). A ``sg13g2_buf_16`` about 595 um in drives the
wire on to the root buffer at x = 1,695 um, about 95 um west of the core's middle, so the root sits where
the strip's two halves meet. From the root the tree builder (TritonCTS) runs an H-tree along the strip:
trunk buffers every 200 to 260 um out to branch points at about a quarter and three quarters of the length,
then branches across the strip to 16 taps, and below them local trees whose leaf buffers drive at most 8
sinks within 60 um. Every clock gate starts a tree of its own, and the builder balances the gated trees,
the SRAM clock pins and the ungated flops to one insertion delay, with delay buffers on the shorter
branches, so a sink lies up to 27 buffers below the pin. Every tree buffer is a ``sg13g2_buf_16``, and no
buffer drives more than 8 loads, so a root buffer with more is split into copies on the same input.

The builder leaves each gate's sinks within about 0.07 ns of each other, but not the gates' trees against
one another. In run r3 they arrived from 2.59 to 3.30 ns at the slow corner once routed. So the routed block's
repair rounds balance them again on extracted wires. Where the skew at the slow corner is over 0.5 ns, every
gate whose earliest sink comes more than 0.45 ns before the clock's latest sink gets ``sg13g2_buf_2`` buffers
in series at its clock pin, about 0.11 ns each. Ungated flops are taken the same way at their leaf buffer. A
tree rises no further than leaves 0.15 ns of setup slack on the paths that start in it, and hold repair runs
after it (flow/clock_balance.tcl).

Each tree net whose loads are all tree buffers, from the pin to the last buffer above the leaf clusters,
is routed with a non-default rule of double spacing on Metal1 to Metal5 (``clock_trunk``), against
crosstalk along the 3.6 mm strip. The leaf nets that drive flops, clock gates and SRAM clock pins keep the
default rule. The rule is applied after the tree's timing repair, since the tree builder's own rule stopped
that repair (ODB-0445).

A tree driven from one end would differ by about 0.8 to 1.8 ns between its ends, against a skew target of
0.6 ns. Skew must be at most 0.6 ns over every core-domain sink (flip-flops and macro clock pins) at every
corner, over the whole block and in each third of the strip (west, middle and east), and
scripts/clock_skew.tcl measures both with the insertion delay. The explicit trunk with eight equal taps
that the Orangite-MUD architecture describes (Power grid and clock tree) is not built, since the H-tree
reaches every region along equal branches. ``pclk`` has a small tree of its own in the west flank, rooted
near the APB pins.
