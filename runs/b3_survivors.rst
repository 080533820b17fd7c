b3: the surviving mutants at six lanes
======================================

The mutants were drawn again on the 6-lane RTL (``signoff run --only coverage,mutants`` on commit 3a253d4).
They caught 26 of 30 over all modules and 18 of 20 in control logic, which passes the bars, and left six
survivors:

::

  note: survivor 0 (all): rtl/mud_regenerator.sv:96: u_regenerator.u_path_gate.enable stuck at 1
  note: survivor 6 (all): rtl/mud_sample_writer.sv:42: u_writer.hunting is never reset
  note: survivor 10 (all): rtl/mud_residual_buffer.sv:33: u_residual.gen_even[1].enable_q stuck at 0 in 'even_enable | enable_q', in the logic of u_residual.gen_even[1].u_control_gate.enable
  note: survivor 19 (all): rtl/mud_path_picker.sv:170: u_picker.delay[5] stuck at 0 in 'delay == '0', in the logic of u_picker.left
  note: survivor 101 (control): rtl/mud_path_picker.sv:194: 'write_path == 2'd3' stuck at 1, in the logic of u_picker.user_done
  note: survivor 105 (control): rtl/mud_scheduler.sv:262: 'step == STEP_REGEN_READ' stuck at 1, in the logic of u_scheduler.regenerating

Two got better tests. Mutant 19 is b2's mutant 22 again: the picker's left-neighbour rule treats delay 32
like delay 0. Its test had been a path at 31, which left the ``pass_edges`` case when the case moved to the
6-lane pass boundaries. User 4 of ``pass_edges`` now has a single strong path at 31 (and user 13's path at 227 is
stronger, so that it stays among that user's four). On an RTL copy with the mutant, 6 of the 16 bench items
fail on the picker's assertion that adjacent delays were kept, and with that assertion taken out of the copy
the ``neighbours`` run still fails at the ports, on the order of the soft symbols. Mutant 101
raises the picker's done at its first estimate write instead of its fourth, which ends the search timer two
cycles early (2,796 against 2,798), inside the 2,806 limit. The specification now gives the search time
exactly, and the bench holds SEARCH_CYCLES to 2,798. On the mutant copy 11 of 16 items fail.

The other four change nothing at the ports. Each RTL copy was run on the whole bench.

- Mutant 0 keeps the regenerator's path registers loading every cycle. Their source is the channel-estimate
  read data, which changes only on a read, and the estimates are read only at a pass's setup, so the
  registers hold the path's values through the pass. The copy passed 16 of 16 items.
- Mutant 6 leaves ``hunting`` without a reset. ``smp_ready`` resets low and rises only with the load-start
  pulse that also sets ``hunting``, so no transfer is taken before it is set. The copy passed 16 of 16.
- Mutant 10 keeps one even macro's pin registers from clearing after an access, so the macro repeats its
  last read or write in idle cycles. A repeated read returns the same word, and a repeated write stores the
  same data at the same row, until the next request loads the registers. The copy passed 16 of 16.
- Mutant 105 holds the regenerator and NCO enables on in every phase. Every register they load is loaded
  again before it is used, and the regenerator writes only for a regeneration row. On the copy the RTL's
  hazard assertion fires, because it then counts search reads as regeneration reads in flight; no write is
  in flight at those reads. With that assertion taken out of the copy, the bench passed 16 of 16.

=========  ==============  =================
run        all modules     control logic
=========  ==============  =================
before     26 of 30        18 of 20
after      27 of 30        19 of 20
=========  ==============  =================

The "after" row is the mutant run of the landed bench, in CI on commit 456ab12, which left survivors 0, 6,
10 and 105.
