p1 and p2: the chip broadcast
=============================

The first placement of the full RTL (p1) missed setup by 0.94 ns, with 152 failing endpoints, all of them
lane tree registers. The worst path, from report_checks at the slow corner:

::

  Startpoint: u_codes.chips[0]_reg
  Endpoint: gen_lane[3].u_lane.tree_i[15]_reg
                                      -0.939   slack (VIOLATED)

The code store registered the four chips of a cycle once, and each chip bit fed the sign select of 48
sample bits in every lane, about 384 pins spread over the channel. The buffer tree for that net took about
3 ns before the adder tree even started. The window path group itself had 3.5 ns to spare.

Each lane now loads the four chips into a register of its own (``chips_q``) in the same cycle as its
window, from an unregistered select in the code store. The regenerator keeps the registered copy, so its
timing is unchanged. In p2 the worst path moved inside a lane, from ``window_q`` through the adder tree.

======  ========  ========  =================  ===========
run     WNS (ns)  TNS (ns)  failing endpoints  window (ns)
======  ========  ========  =================  ===========
p1      -0.939    -28.68    152                +3.543
p2      -0.113    -0.798    about 20           +3.089
======  ========  ========  =================  ===========

p1 also left two slew violations on ``A_MEN`` of the third macro of each bank (0.59 ns against 0.38 ns),
because one enable register drove three macros 2.4 mm apart. Each macro now has its own enable and write
pin registers, and p3 reports no slew, capacitance or fanout violation.
