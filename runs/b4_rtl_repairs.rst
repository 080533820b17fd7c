b4: a core reset meeting a waiting APB access, and the Doppler step split between paths
==========================================================================================

Two faults of the RTL of release 1.1 were found at the ports and in RTL simulation, and both were repaired
in one RTL change (commit f7df7a5), ahead of run r8.

Core reset against a waiting access
-----------------------------------

The APB side took the core reset from ``u_core_running``, a reset synchronizer on ``pclk`` whose flops
``rst_n`` cleared at once. Its output fell asynchronously to ``pclk`` and was read as data by ``waiting``,
``request``, ``apb_ready``, ``apb_slverr``, ``apb_rdata`` and, through ``accept``, the hold registers' clock
gate. Each of them could take its own sample of the same edge. When ``waiting`` took the fall and
``request`` did not, the access ended with ``apb_slverr`` but ``request`` stayed set, since it was cleared
only in branches where ``waiting`` was set. When ``rst_n`` rose, the core served the held write, and the
acknowledge then stayed high with nobody to take it, so every later access waited for ever. A zero-delay
simulation cannot show this, and STA passed it, since ``rst_n`` had an input delay on ``clk`` and an 8 ns
bound.

The repair takes ``rst_n`` into the APB side through ``mud_sync`` on ``pclk`` (``u_core_running``, with no
reset of its own, so that it follows ``rst_n`` through an APB reset), and the request to the core is now
the ``waiting`` register itself. The APB side learns of the core reset at the second ``pclk`` edge after
``rst_n`` falls, where it learnt at once before. So a fall in the last three ``pclk`` cycles of an access
no longer turns it into an error, and the interface specification's reset rows now say so. The rise is
seen at the second edge, as before, and the minimum reset length of 4 ``pclk`` periods lets the
synchronizer see every legal pulse.

The own bench tests/reset_race (``make reset-race``) reproduces the fault. A write to ``USER_MASK`` waits,
``rst_n`` falls 0.1 ns before a ``pclk`` edge, and at the edge where ``waiting`` falls ``request`` is
forced to keep its value for 1 ns, as a skewed sample would leave it.

=========================================  ==========================================  ==================
check                                      RTL of release 1.1 (a7b258d)                repaired (f7df7a5)
=========================================  ==========================================  ==================
the write that the reset meets             ``apb_slverr``                              ``apb_slverr``
``request`` without ``waiting``            at 311 ``pclk`` edges                       never
``USER_MASK`` after the reset              0xBEEF (the failed write, served later)     0
read of ``USER_MASK``, then of ``ID``      no ``apb_ready`` in 300 ``pclk`` cycles     served
verdict                                    ``RESET-RACE FAIL: 5 errors, the bus is     ``RESET-RACE PASS``
                                           hung``
=========================================  ==========================================  ==================

The main bench's ``reset_core`` run lets ``rst_n`` fall in each ``pclk`` cycle of a register write and of
a memory write. It required ``apb_slverr`` wherever ``rst_n`` fell before the edge that raised
``apb_ready``, and on the repaired RTL it failed once (a fall 38.7 ns before that edge completed
normally). It now requires ``apb_slverr`` where the fall came more than three ``pclk`` cycles before the
access ended. Of the 20 writes that the reset meets, 10 complete normally on the repaired RTL and 6 on the
old one, which also meets the new rule.

Doppler step split between a user's paths
-----------------------------------------

The path picker took ``doppler_step``, the live register, in each of its four channel-estimate writes for
a user. A ``DOPPLER`` write that reached the core between the first and the fourth gave the user's first
paths the old step and the rest the new one, and combining and regeneration then used two steps for one
user. The picker now takes the step with the user's first path and keeps it for the other three, without
another register, since the estimate word's step field holds it between writes.

The ``doppler`` run now searches one user alone in ten frames and writes ``DOPPLER`` with a new step at a
``SETUP`` edge 2,809 to 2,817 ``clk`` cycles after the 4,096th transfer, 0.9 cycles apart, placed by
holding back the last beat. Each frame is abandoned by ``rst_n`` after the search, and the four
``ESTIMATE`` words are read back.

===============================  ==============================================  ===========================
check                            RTL of release 1.1 (a7b258d)                    repaired (f7df7a5)
===============================  ==============================================  ===========================
the user's four steps            split at 2,812.57 cycles: 0x0096, then 0x5AAA    one step in every frame: 6
                                 three times (splits found from 2,811.85 to       frames old, 4 new
                                 2,814.31 cycles)
``doppler`` run                  fails                                           passes
===============================  ==============================================  ===========================

Sign-off's bench, coverage and mutants
--------------------------------------

``make ci`` on a clean clone of commit af27c09, with an empty HOME, passes. Its ``signoff run --only
lock,design,bench,coverage,mutants`` gives 16 of 16 bench items, coverage 977 of 977 lines and 376 of 376
branches, and mutants 27 of 30 and 19 of 20 in control logic (one proved equivalent, two set aside), with
the same four survivors as b3. The 12 runs' own simulation time rose from 16.6 s to 19.6 s with the sweep
(13.3 s in that run). The own
reset bench runs on the RTL only. No gate-level run forces the request, and sign-off's crossing check does
not judge pulse width or reconvergence.
