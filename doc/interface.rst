Orangite-MUD interface specification
====================================

This page gives everything that is seen at the ports and registers of ``orangite_mud``. The detector's
arithmetic is in the Orangite-MUD specification, section Arithmetic.

Ports
-----

==============  ===  =====  =====  =====  ======================================================
port            dir  width  side   clock  function
==============  ===  =====  =====  =====  ======================================================
``clk``         in   1      west          core clock, 115 MHz
``pclk``        in   1      west          APB clock, 50 MHz, asynchronous to ``clk``
``rst_n``       in   1      west   async  core reset, active low
``presetn``     in   1      west   async  APB reset, active low
``scan_en``     in   1      west          scan shift enable
``test_mode``   in   1      west          enables every clock gate, bypasses reset synchronizers
``scan_in``     in   9      west          scan chain inputs, chain 8 on ``pclk``
``scan_out``    out  9      west          scan chain outputs, low in the RTL
``smp_valid``   in   1      south  clk    a beat is offered
``smp_first``   in   1      south  clk    the beat is the first of a frame
``smp_data``    in   48     south  clk    two samples, bits 23:0 the earlier one
``smp_ready``   out  1      south  clk    the block takes the beat
``sym_valid``   out  1      north  clk    a soft symbol is offered
``sym_data``    out  8      north  clk    soft symbol, two's complement
``sym_user``    out  4      north  clk    user number
``sym_index``   out  4      north  clk    symbol number 0 to 14, 0 is the pilot
``sym_ready``   in   1      north  clk    the controller takes the symbol
``apb_addr``    in   12     north  pclk   APB3 byte address
``apb_sel``     in   1      north  pclk   PSEL
``apb_enable``  in   1      north  pclk   PENABLE
``apb_write``   in   1      north  pclk   PWRITE
``apb_wdata``   in   32     north  pclk   PWDATA
``apb_rdata``   out  32     north  pclk   PRDATA
``apb_ready``   out  1      north  pclk   PREADY
``apb_slverr``  out  1      north  pclk   PSLVERR
``apb_irq``     out  1      north  pclk   frame-done interrupt, active high level
==============  ===  =====  =====  =====  ======================================================

Port budgets (mode ``func``): the sample stream has 3.5 ns of input delay, and ``smp_ready`` is given 3.5
ns of output delay to the front end. The soft-symbol outputs have 3.9 ns of output delay, and
``sym_ready`` has 3.9 ns of input delay from the modem controller. APB inputs and outputs have 10 ns on
``pclk``. Every output leaves a register, and every stream input lands in a register or in
the ready logic.

Sample stream
-------------

A beat is transferred in a ``clk`` cycle in which ``smp_valid`` and ``smp_ready`` are both high.
``smp_ready`` is high in every cycle of the load phase, and is low in idle, in every other phase and
while ``rst_n`` is asserted. ``smp_data`` and ``smp_first`` are read only in a transfer cycle.

A load begins at a beat with ``smp_first``. Beats that arrive in the load phase ahead of such a beat are
taken and dropped. From the ``smp_first`` beat on, 4,096 beats are stored, beat ``i`` holding samples
``2i`` and ``2i + 1``. In the cycle after the 4,096th transfer ``smp_ready`` is low, and the search
begins. A ``smp_first`` on any later beat of the same load restarts the load at that beat, sets
``EVENTS.load_restart``, and overwrites what was stored.

Soft symbols
------------

A symbol is transferred in a ``clk`` cycle in which ``sym_valid`` and ``sym_ready`` are both high. While
``sym_valid`` is high and ``sym_ready`` low, ``sym_data``, ``sym_user`` and ``sym_index`` hold. For each user,
in rank order, the block sends symbols 0 to 14 in order. Once high, ``sym_valid`` stays high until the
symbol is transferred. The block waits for the 15th transfer before it
starts the user's regeneration, so back-pressure delays the frame and loses nothing. ``sym_valid`` is low
while ``rst_n`` is asserted.

APB
---

The slave follows APB3 (AMBA 3 APB Protocol Specification, section Transfers). Every access has at least
one wait state, because it crosses to the core domain and back. Accesses are served one at a time in the
order they arrive. ``apb_rdata`` is zero except in the last cycle of a successful read.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Bits 1:0 of ``apb_addr`` are ignored, and an address that matches no
register completes with ``apb_slverr`` and no effect. A write to an RO register completes normally and
changes nothing. Reserved bits read as 0 and ignore writes. All
registers are reset by ``rst_n`` only.

========  =================  ====  ==========  =============================================================
address   register           type  reset       fields
========  =================  ====  ==========  =============================================================
0x000     ``CTRL``           RW    0           bit 0 ``run``, bit 1 ``irq_enable``
0x004     ``USER_MASK``      RW    0           bits 15:0, bit ``u`` searches and detects user ``u``
0x008     ``STATUS``         RO    0           bit 0 ``busy`` (not idle), bits 6:4 phase (0 idle, 1 load,
                                               2 search, 3 rank, 4 detect, 5 done)
0x00C     ``EVENTS``         W1C   0           bit 0 ``frame_done``, bit 1 ``load_restart``
0x010     ``FRAME_COUNT``    RO    0           bits 15:0, frames completed, wraps
0x014     ``FRAME_CYCLES``   RO    0           bits 23:0, cycles of the last frame
0x018     ``SEARCH_CYCLES``  RO    0           bits 15:0, largest ``search_cycles`` of the last frame
0x01C     ``ID``             RO    0x4D550006  bits 7:0 the lane count
0x040+4u  ``DOPPLER[u]``     RW    0           bits 15:0, Doppler step of user ``u`` (``u`` = 0 to 15)
0x400+4w  ``CODE[w]``        RW    x           bits 15:0, code word ``w`` (0 to 255), idle only
0x800+8w  ``ESTIMATE[w]``    RW    x           bits 31:0 of channel-estimate word ``w`` (0 to 63), idle only
0x804+8w  ``ESTIMATE[w]``    RW    x           bits 63:32 of channel-estimate word ``w``, idle only
========  =================  ====  ==========  =============================================================

``FRAME_CYCLES`` counts the cycles from the one in which the load takes the ``smp_first`` beat that began
the stored frame (after a restart, the restarting beat) to the one in which ``frame_done`` is set, both
included, and holds at 0xFFFFFF. ``SEARCH_CYCLES`` is, over the searched users, the largest number of
cycles from a user's first residual read request to the picker's last channel-estimate write request for
that user. It is 0 after a frame that searches no user. Both are updated when a frame ends. ``apb_irq`` is
high while ``EVENTS.frame_done`` and ``CTRL.irq_enable`` are both set. It changes at the second ``pclk``
rising edge after the ``clk`` edge that follows a change of either bit, which at the functional clocks is
the second or third ``pclk`` edge after the change.

``USER_MASK`` is sampled when the search phase starts. ``DOPPLER[u]`` is read once, when the picker writes
user ``u``'s first path, and the user's four paths take that step. Software should write both in idle or while the load phase runs. Writes at other times
take effect from the next frame, except that a ``DOPPLER`` write during the search may or may not reach
the frame being searched.

Memory windows
~~~~~~~~~~~~~~

``CODE`` and ``ESTIMATE`` reach the memories themselves. They are open only while the scheduler is in
idle, as judged in the core domain when the request arrives there. An access at any other time completes
with ``apb_slverr``, reads 0 and changes nothing. A write to one half of an estimate word changes only
that half. The scheduler never leaves idle while a memory access is being served.

Reset
-----

``rst_n`` resets the core domain: the scheduler, datapath, registers and core side of the handshake.
``presetn`` resets the APB side of the handshake and the ``pclk`` synchronizers. Each is asserted
asynchronously and released through a two-stage synchronizer in its own domain. The memories keep their
contents through either reset.

Each reset must be held low for at least 4 ``pclk`` periods and 4 ``clk`` periods, which is 80 ns at the
functional clocks and 160 ns in scan shift. That is long enough for every synchronizer and both halves of
the handshake to clear. The APB side also takes ``rst_n`` through a two-stage synchronizer on ``pclk``, so
it knows that the core has entered or left reset at the second ``pclk`` rising edge after ``rst_n`` falls
or rises.

Resets meeting requests
-----------------------

=====================================================  ==============================================================
case                                                   outcome
=====================================================  ==============================================================
``rst_n`` low, ``presetn`` high, APB access starts     completes with ``apb_slverr``, no effect
``rst_n`` rises, an access starts within 4 ``pclk``    may complete with ``apb_slverr`` (no effect) or normally; an
cycles                                                 access whose SETUP phase ends at the first ``pclk`` rising edge
                                                       after the rise always gets ``apb_slverr``
``rst_n`` falls during an APB access, more than 3      completes with ``apb_slverr``; a register write is lost to the
``pclk`` cycles before it ends                         reset; a memory write may or may not have been made
``rst_n`` falls in the last 3 ``pclk`` cycles of an    may complete normally; a register write is lost to the reset
APB access                                             either way
``rst_n`` alone in mid-frame                           the frame is abandoned, the core goes to idle with ``run``
                                                       clear, ``smp_ready`` and ``sym_valid`` low; memories keep
                                                       their contents
``rst_n`` alone in mid-load                            as above; the next load after ``run`` is set waits for
                                                       ``smp_first``, so the beats left of the old frame are dropped
``presetn`` alone                                      the core keeps running; ``apb_ready``, ``apb_slverr`` and
                                                       ``apb_irq`` are low until the APB side is out of reset
``presetn`` falls during an APB access                 the access is abandoned; a write that had reached the core
                                                       may take effect
``presetn`` rises, an access starts in the first       held until the APB side leaves reset, two ``pclk`` edges after
cycle                                                  the rise, then served as any access
both resets together                                   as both above; after release the block is idle
both resets rise together, an access starts in the     held until the APB side leaves reset, two ``pclk`` edges after
first cycle                                            the rise, then served as any access
=====================================================  ==============================================================

Requests meeting each other
---------------------------

======================================================  =============================================================
case                                                    outcome
======================================================  =============================================================
memory access while busy                                ``apb_slverr``, no effect
memory access in idle                                   served
``run`` set, then a memory access                       the scheduler leaves idle in the cycle after the ``CTRL``
                                                        write is made, so the access is busy (``apb_slverr``)
``run`` cleared while busy                              the frame completes, then idle
frame done and ``EVENTS.frame_done`` cleared in one     the event stays set
cycle
``smp_first`` in mid-load                               restart at that beat, ``EVENTS.load_restart`` set
``sym_ready`` held low                                  the frame waits, no symbol is lost
residual read of a row whose write is in flight         never issued; the RTL asserts it
======================================================  =============================================================
