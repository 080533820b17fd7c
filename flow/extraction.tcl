# Extraction as sign-off extracts, with the technology LEF's cut resistances, and capacitance scaled by 1.12 at
# the slow corner and by 0.88 at the fast one (the C_UNIT of sign-off's SPEF files)

# The platform's RC settings leave the database's cuts at a tenth of the LEF's resistance, so the LEF's values are
# recorded as soon as it is read and put back before each extraction.
set ::kit_cut_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set ::kit_cut_ohms [$layer getName] [$layer getResistance]
    }
}
if {[dict size $::kit_cut_ohms] == 0} {
    error "extraction: no cut layer in the technology LEF"
}

proc use_kit_cut_resistance {} {
    dict for {name ohms} $::kit_cut_ohms {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# Extracts the routed block and writes STEM.spef and the corner copies STEM_slow.spef and STEM_fast.spef.
# OpenRCX ignores the block's fill and has no model of floating metal, so the fill is extracted as metal of VSS
# meanwhile. Grounded fill loads a wire more than floating fill does, so the timing is a bound.
set ::corner_scale {slow 1.12 fast 0.88}
proc extract_corners {stem} {
    use_kit_cut_resistance
    set block [ord::get_db_block]
    set fills [$block getFills]
    if {[llength $fills]} {
        set bound [odb::dbSWire_create [$block findNet VSS] ROUTED]
        foreach fill $fills {
            set box [$fill getRect]
            odb::dbSBox_create $bound [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
    }
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    if {[llength $fills]} {
        odb::dbSWire_destroy $bound
        puts "Extraction: [llength $fills] fill shapes extracted as VSS"
    }
    write_spef $stem.spef
    dict for {corner scale} $::corner_scale {
        exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
        if {[catch {exec grep -m1 {^\*C_UNIT} ${stem}_$corner.spef} unit] || $unit ne "*C_UNIT $scale PF"} {
            error "extraction: $stem.spef has no capacitance unit of 1 PF to scale"
        }
    }
}
