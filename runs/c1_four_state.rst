c1: the four-state check after reset
====================================

scripts/four_state.sh (make four-state) simulates the RTL in Icarus with both resets applied for 100 ns,
then checks ``smp_ready``, ``sym_valid``, ``apb_ready``, ``apb_slverr``, ``apb_irq`` and ``scan_out`` for
an unknown value in every ``clk`` cycle for 250 cycles, and the read data and error of two APB reads. On
the RTL of this landing:

::

  FOUR-STATE PASS: 262 checks, no unknown control output

To see the check fail, a copy of the RTL was given a reset value of x for ``sym_valid`` in the combiner
(build/four_state/bad_rtl, not committed), and the script was run on it:

::

  UNKNOWN after the reads at 2718000: smp_ready 0 sym_valid x apb_ready 0 apb_slverr 0 apb_irq 0 scan_out 000000000
  FOUR-STATE FAIL: 262 of 262 checks saw an unknown control output

The script exited 1. Not covered: the data outputs (``sym_data``, ``sym_user``, ``sym_index``), which are
qualified by ``sym_valid``, and a run in scan shift.
