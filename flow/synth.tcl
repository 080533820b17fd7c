# Synthesis of orangite_mud to the slow-corner IHP SG13G2 cells
yosys -import
package require json

set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Design sources
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}

# Cells and macros as black boxes
read_liberty -lib $cell_lib
foreach macro $macros {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_slang --top $top --keep-hierarchy --ignore-assertions {*}$include_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Registers that the RTL marks (* keep *) are copies for fan-out, so their flops keep the attribute and are never
# merged into one.
yosys proc
setattr -set keep 1 a:keep %ci1 a:keep %d t:*dff* %i

# Generic synthesis, with the hierarchy kept so that every flop can be named after its own module's signal
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
setattr -set keep 1 t:sg13g2_slgcp_1 t:RM_IHPSG13_*
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

flatten
opt -purge

# Flops, then logic mapped for delay at the core period
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -D 8695 -liberty $cell_lib -constr $constraints \
    -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports
set macro_libs {}
foreach macro $macros {
    lappend macro_libs -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib {*}$macro_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
