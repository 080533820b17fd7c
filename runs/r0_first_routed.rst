r0: the first routed database, timing and layout checks only
=============================================================

The first routed database (after the antenna stage, before fill) was given to ``signoff run --only
timing,layout`` with a configuration that pointed ``files.odb`` at it. It was built before the tie cells'
nets were renamed, and it decided three fixes and the closure list below.

The written netlist declared each shared tie cell and its net under one name, and Yosys stopped there, so
power and IR could not run:

::

  error run: yosys exited with 1: .../layout/final.v:218731: ERROR: Failed to detect width for identifier
  \sg13g2_tielo_shared_12!

The same nets showed as unextracted (1,587 of 54,761 loaded nets without parasitics). The nets of the
shared ties now end in ``_net`` (flow/resize.tcl). The grid check found 76 supply pins of antenna diodes on
no net, since the diodes came after the last global_connect, and the antenna stage now connects them.

What passed: placement, macros (eight, inside the die, on the grid, every supply pin reached), routing
(no marker from the router's checker, no open or short), antenna, corners, sdc, constrained and
exceptions. What failed, with the figures that the next closure round starts from:

========================  ===============================================================================
check                     worst item
========================  ===============================================================================
slack, setup              -0.682 ns at slow, ``u_window.even_lower_q`` to ``gen_lane[4].u_lane.window_q``;
                          40 of 15,046 endpoints, -11.0 ns in all
slack, hold               -0.138 ns at slow, -0.055 ns at fast, write-data pin registers to the
                          residual macros' ``A_DIN``; 7 to 9 endpoints
electrical, slew          26 pins, 2.64 ns against 2.51 ns, on lane window inputs behind the bank-order select
electrical, capacitance   9 pins, 411 fF against 300 fF, ``u_regenerator.term_previous`` driving the
                          per-sample columns
electrical, fanout        4 clock buffers at the root of gated picker clocks drive 32 sinks, against 8
clocks, slew at typical   152 ps against 150 ps on 4 regenerator clock pins
========================  ===============================================================================

The window path itself fits (the read registers to the lanes), but the bank-order and rotation select
registers each drive about 360 mux inputs across the channel, and their buffer tree is the setup miss and
the slew miss. The fix is a copy of the select registers for each lane group, next to its lanes, which is
an RTL change. The term registers need the same treatment or buffering in repair, the gated clocks a
cluster size of 8 at their roots too, and the macro data-in pins hold padding after routing.
