# The technology, the cells and the SRAMs with the Liberty of one corner, as sign-off reads them, for the
# scripts that time the routed block one corner a session. The caller sets corner to slow, typ or fast.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
source flow/extraction.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_liberty.lib
}
