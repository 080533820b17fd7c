b2: the surviving mutants
=========================

The first mutant run that drew its mutants (after b1) caught 26 of 30 over all modules and 17 of 20 in
control logic, which passes the bars, and left seven survivors:

::

  note: survivor 1 (all): rtl/mud_regenerator.sv:86: u_regenerator.u_path_gate.enable stuck at 1
  note: survivor 6 (all): rtl/mud_sample_writer.sv:42: u_writer.hunting is never reset
  note: survivor 10 (all): rtl/mud_residual_buffer.sv:33: u_residual.gen_even[1].enable_q stuck at 0 in 'even_enable | enable_q'
  note: survivor 22 (all): rtl/mud_path_picker.sv:151: u_picker.delay[5] stuck at 0 in 'delay == '0'
  note: survivor 104 (control): rtl/mud_scheduler.sv:243: 'step == STEP_REGEN_READ' stuck at 1
  note: survivor 108 (control): rtl/mud_code_store.sv:64: u_codes.load_active is never reset
  note: survivor 109 (control): rtl/mud_lane.sv:112: gen_lane[6].u_lane.window_pass_last_q stuck at 1

Two got better tests. Mutant 22 makes the picker's left-neighbour rule treat delay 32 like delay 0, so the
neighbour of a strong path at 31 would be kept. No case had a path there, so the new case ``pass_edges``
puts single paths at 31, 95 and 159, the last delays of a search pass, and ``neighbours`` runs it as its
second frame. Mutant 108 leaves a code-register load running through a core reset. ``reset_core`` now
resets the core 4 to 18 cycles after a load's last beat, in eight loads, and then writes or reads a code
word 1 to 4 ``pclk`` cycles after the reset ends. It checks every access that completes, and reads the
whole code memory back at the end. Each test was seen to fail on a copy of the RTL with that mutant.

The other five change nothing at the ports, for these reasons. Mutant 1 keeps the regenerator's path
registers loading, but their source, the channel-estimate read data, changes only on a read, and reads
happen only before passes. Mutant 6 leaves ``hunting`` unreset, but ``smp_ready`` resets low and rises
only with the load-start pulse that also sets ``hunting``. Mutant 10 makes one macro repeat its last read
or write in idle cycles, which returns the same word or stores the same data. Mutant 104 keeps the
regenerator and NCO enables on, and every register they load is reloaded before it is used. Mutant 109
makes lane 6 present its energy after every block, and the picker reads it 6 cycles after lane 0's strobe,
before the next block's value lands 8 cycles later. Each of the five RTL copies passed every run.

=========  ==============  =================
run        all modules     control logic
=========  ==============  =================
before     26 of 30        17 of 20
after      27 of 30        18 of 20
=========  ==============  =================

The bench's twelve runs take 15.9 s of simulation after the change, against 15.5 s before.
