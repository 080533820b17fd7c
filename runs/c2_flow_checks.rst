c2: the flow's stage checks and the floorplan check
===================================================

Every OpenROAD stage ends with checks that stop make with an error (flow/setup.tcl): a constraint that
names nothing, an unconstrained endpoint (check_setup), an illegal macro and an unconnected supply pin.
scripts/check_floorplan.py then holds the detailed placement to the floorplan targets: utilization at the
floorplan within 2 points of 46%, each bank flush with its edge in its orientation, no macro turned by 90
degrees, pins on their edges and within their x limits, no row or cell in a macro's halo, signal routing on
Metal1 to Metal5 and nothing on TopMetal2.

Each check was seen to fail once on a bad input, in copies outside the repository:

=========================================================  ==============================================
bad input                                                  what stopped
=========================================================  ==============================================
an SDC line naming a register that does not exist          the stage, at reading the constraints
an SDC without the ``sym_*`` output delays                 check_setup, on 17 unconstrained ports
one cell's VDD pin disconnected                            the supply check
the codes macro turned to R90                              the macro check
``gen_odd[1]`` moved 60 um south in a placed database      check_floorplan.py, exit 1: not flush with the
                                                           north edge, rows in the halo, 919 cells in it
=========================================================  ==============================================

One gap is left on purpose until the chains are stitched. The SCD and SCE pins of the swapped scan flops
(14,182 pins in run p3) have no net, and check_setup's unconstrained-endpoint list leaves out exactly those
pins and prints their count. Every other warning still fails the stage.
