# Orangite-MUD, one flat level
include = ["signoff/orangite_mud.limits.toml", "signoff/orangite_mud.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/orangite_mud/1_synth.v"
odb = "build/orangite_mud/6_final.odb"
gds = "build/orangite_mud/6_final.gds"

# Standard cells timed with the kit's own Liberty (revision 0.1.4), which the chip is timed with, in place of
# the flow platform's older copy
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, so the two low bits of the APB byte address are ignored, as the register map says"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_running.*"]
modes = ["func"]
reason = "the APB side reads the core reset as data, in its fall as in its rise, only through u_core_running, a mud_sync on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and cleared at the flip-flops of mud_reset_sync, which releases each in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift test_mode takes both resets straight from the pins, and the tester holds them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.waiting_reg", "u_apb.acknowledge", "u_apb.irq_level"]
reason = "the APB handshake's request (the APB side's waiting flag) and acknowledge, and the interrupt level, each through mud_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_word", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.core_rdata", "u_apb.core_error"]
reason = "address, write data, read data and error are held while the synchronized request or acknowledge qualifies them"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

# ready signals of the two streams, budgets from the interface specification
[[timing.port]]
name = "smp_ready"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "sym_ready"
modes = ["func"]
input_ns = [0.0, 3.9]

# scan ports in the functional mode, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift, a quarter of the 40 ns period from the tester's edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of the neighbours
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Hand-off views committed under views/, each held to the one that make views has just built
[[rebuilt]]
committed = "views/orangite_mud.lef"
built = "build/orangite_mud/views/orangite_mud.lef"

[[rebuilt]]
committed = "views/orangite_mud_slow.lib"
built = "build/orangite_mud/views/orangite_mud_slow.lib"

[[rebuilt]]
committed = "views/orangite_mud_fast.lib"
built = "build/orangite_mud/views/orangite_mud_fast.lib"

[[rebuilt]]
committed = "views/orangite_mud.sdc"
built = "build/orangite_mud/views/orangite_mud.sdc"
