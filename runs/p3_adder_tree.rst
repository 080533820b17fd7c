p3: the adder tree
==================

In p2 the worst paths ran from a lane's ``window_q`` or ``chips_q`` through the 8-to-1 adder tree. The RTL
added the 16 terms (8 samples and their 8 negation ones) in one chain, and synthesis kept most of the chain,
so the path passed about 35 cells. The tree is now written out level by level (pairs, quads, then the last
sum with the count of negation ones), and the lane paths gained about 0.1 ns.

::

  Startpoint: u_combiner.input_i[3]_reg
  Endpoint: u_combiner.i_sine[25]_reg
                                      -0.141   slack (VIOLATED)

The worst path is now the combiner's derotation multiply (a 16 by 12 product in one stage), followed by
four lane tree paths at -0.08 to 0 ns. TNS fell from -0.80 to -0.30 ns. Both are inside the limit of about
5% of the period (-0.43 ns) set for the placed trial. They are left for the clock-tree stage, where useful
skew and the post-tree repair act on them, and the multiply can take a second pipeline stage if not.

======  ========  ========  ===========  ============
run     WNS (ns)  TNS (ns)  window (ns)  placed cells
======  ========  ========  ===========  ============
p2      -0.113    -0.798    +3.089       50,441
p3      -0.141    -0.301    +3.291       48,937
======  ========  ========  ===========  ============

Not checked in this run: hold after a clock tree, routing, and the fast corner's setup.
