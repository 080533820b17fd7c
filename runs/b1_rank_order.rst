b1: the rank order and the flat Yosys read
==========================================

The first mutant run stopped before drawing any mutant, because the bench failed on the RTL as Yosys reads
it with no mutant on:

::

  error run: with no mutant on, run test=workload of orangite_mud_tb does not pass on the RTL as Yosys
  reads it: BENCH FAIL frame 0 soft symbol 15: expected user 1 index 0 data 68, seen user 0 index 0 data 78

Seven of the twelve runs failed the same way, each at the first symbol of the second ranked user. The same
RTL passed every run in Verilator. We read the design flat with read_slang, simulated that netlist with the
bench and printed the picker's ranking registers. The first entry of ``rank_order`` was written, and every
later write of ``rank_order[4*rank_count[3:0] +: 4]`` was lost, so the scheduler took user 0 as the second
user.

The write is now made by one compare for each of the 16 entries. With it, all twelve runs pass on the flat
Yosys read, and the mutant run draws its mutants and passes its bars (26 of 30 over all modules, 17 of 20
in control logic), with seven survivors that are being answered by better tests. The flow's own synthesis
reads the hierarchy, which did not show the fault, but the gate-level runs of sign-off read its netlist,
so the fix serves both.
