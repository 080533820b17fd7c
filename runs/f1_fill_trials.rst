f1: metal fill in the flow, tried on run r5's routes
===================================================

Run f1 put the new fill stage and the fill-aware repair rounds on run r5's own databases, before a whole
run took them. It began from r5's first repair round (5_4_eco.odb), so its fill, repair rounds and final
stage see the same routes that r5's second and third rounds saw. Every figure here is at the slow corner
with the fill extracted as metal of VSS, the bound that the flow and ``make check-fill`` use (OpenRCX has no
model of floating metal and leaves the database's fill out).

Fill and its cost
-----------------

``density_fill`` with squares and bars of 1 to 5 um, 0.6 um apart and 0.8 um from other metal, and with
2 um of room on its own layer and 1 um over and under the upper levels of the clock tree (979 nets) and the
nets of the 382 setup paths under 0.5 ns, placed 849,751 shapes in 125 s. A quick density count on its GDS
(not the kit's deck) read Metal1 33.5%, Metal2 33.6%, Metal3 36.1%, Metal4 47.2%, Metal5 48.6% and
TopMetal1 50.1%, with every 800 um window over 25%. Inside the SRAMs, whose own metal counts, Metal1 and
Metal2 are at 38.5% and 37.8%. Outside them the rows' own Metal1 and the pin jogs on Metal2 left the gaps
too narrow for a 1 um shape with 0.8 um on each side. With 0.42 and 0.5 um on those two layers the count
read 42.0% and 39.6%, and the kit's Metal1, Metal(n), filler and TopMetal1 tables found nothing on that GDS.
The fill stage now uses 0.42 and 0.5 um on Metal1 and Metal2.

The fill cost the block 0.38 ns of setup slack:

::

  Timing before fill slow: setup WNS 0.101 ns, TNS 0.000 ns, hold WNS 0.145 ns, TNS 0.000 ns
  Timing routed, extracted slow: setup WNS -0.280 ns, TNS -1.059 ns, hold WNS 0.165 ns, TNS 0.000 ns

The worst path is the clock-gating check from ``u_scheduler.step[2]`` to lane 3's window gate. Its nets
gained 4 to 12% of capacitance, and its delay grew by 0.42 ns, most of it in a ``sg13g2_nor2_1`` that drives
0.139 pF across the channel to the gate (1.59 ns, slew 1.77 ns) and in a ``sg13g2_dlygate4sd3_1`` that hold
repair put at the register's output (0.78 ns). The window group's worst path, into lane 4's window
register, lost 0.36 ns to fill on the same kind of load, a ``sg13g2_mux2_1`` and a ``sg13g2_and4_1`` that
drive 0.27 pF each. Both are drivers left small for their wire, since the estimates before routing put
those nets at 0.55 to 0.71 of their extracted load.

Repair rounds on the filled block
---------------------------------

The first filled round, with the platform's wire RC and a setup margin of 0.03 ns, repaired the block to
+0.050 ns by its own figure and routed it clean, but its next extraction read -0.136 ns. The second, with
the fitted wire RC and a margin of 0.13 ns, read +0.133 ns after repair and -0.038 ns after the final
stage's extraction, on lane 5's adder tree (``window_q[18]`` to ``tree_i[14]``). Its repair had resized 8
cells and swapped the pins of 10, and on that path it had only swapped pins. A swapped net loses its
extracted wires and is timed by the estimate, which put the path's 0.03 pF nets lower than extracted. The
same repair with ``-skip_pin_swap`` resized 7 cells and read +0.133 ns both on the estimate and with the
SPEF read again over the resized cells' nets, and lane 5's path came out at +0.17 ns. The repair rounds now
time new nets by the placement estimate with the fitted RC, where they had no wire at all before (OpenROAD's
EST-0027, no estimated parasitics), and swap no pins.

The fill check (scripts/fill_timing.tcl) was run on the first filled database, before any filled round,
and failed as it should:

::

  fill_timing: slow func setup WNS -0.280 ns, TNS -1.059 ns, at gen_lane[3].u_lane.u_window_gate.u_cell/GATE
  fill_timing: FAIL, slow func setup slack -0.280 ns under 0.10 ns
  fill_timing: slow func 0 slew and 3 capacitance violations, 849751 fill shapes
  fill_timing: FAIL, 2 misses at slow in func

Sign-off's DRC and LVS on the filled GDS
----------------------------------------

f1's final GDS, with its metal fill at 0.6 and 0.8 um on every layer and without Activ fill, went through
sign-off's DRC and LVS alone (``signoff run --only drc,lvs -j 6``, beside other runs):

::

  PASS  lvs          12 of 12 items passed, 1572 s
  PASS  drc          3 of 3 items passed, 5942 s
        note: density was not checked

With the Activ fill of flow/6_3_fill.py added, the kit's density deck (``make density``, 1,142 s) read Activ
36.41%, gate poly 23.58%, Metal1 33.53%, Metal2 33.56%, Metal3 36.14%, Metal4 47.24%, Metal5 48.62% and
TopMetal1 50.07%, with no window or maximum broken. Metal1 and Metal2 stayed under their 35% global minimum,
which led to the closer spacing on those two layers. The deck's runner ended with an error status on that
run, because it fails on TopMetal2's global minimum too, so make density now takes its verdict from
scripts/check_density.py alone, which fails unless the deck finished.

What was not run
----------------

f1's final database was not signed off as a whole. Its fill shapes on Metal1 and Metal2 at 0.42 and 0.5 um
were tried on a separate GDS of the first filled database, with the kit's Metal1, Metal(n), Metal(n) filler,
TopMetal1 and TopMetal1 filler tables only, which found nothing.
