# Written by scripts/rc_calibration.tcl from 5_5_fill.odb and 5_5_fill.spef

# Unscaled extraction, for sessions without the slow and fast corners
set_layer_rc -layer Metal1 -resistance 7.4178E-04 -capacitance 1.7531E-04
set_layer_rc -layer Metal2 -resistance 1.2326E-03 -capacitance 1.0257E-04
set_layer_rc -layer Metal3 -resistance 5.0384E-04 -capacitance 1.7436E-04
set_layer_rc -layer Metal4 -resistance 4.0960E-04 -capacitance 1.5193E-04
set_layer_rc -layer Metal5 -resistance 4.8976E-04 -capacitance 1.9629E-04
set_layer_rc -via Via1 -resistance 2.0000E-02
set_layer_rc -via Via2 -resistance 2.0000E-02
set_layer_rc -via Via3 -resistance 2.0000E-02
set_layer_rc -via Via4 -resistance 2.0000E-02
set_wire_rc -signal \
        -h_resistance 1.2105E-03 -h_capacitance 2.0160E-04 \
        -v_resistance 1.5548E-03 -v_capacitance 1.3937E-04
set_wire_rc -clock \
        -h_resistance 9.9586E-04 -h_capacitance 1.4260E-04 \
        -v_resistance 2.2691E-03 -v_capacitance 1.3079E-04

# Corner slow, capacitance scaled by 1.12 as extraction scales it
if {[sta::find_scene slow] ne "NULL"} {
    set_layer_rc -corner slow -layer Metal1 -resistance 7.4178E-04 -capacitance 1.9635E-04
    set_layer_rc -corner slow -layer Metal2 -resistance 1.2326E-03 -capacitance 1.1488E-04
    set_layer_rc -corner slow -layer Metal3 -resistance 5.0384E-04 -capacitance 1.9529E-04
    set_layer_rc -corner slow -layer Metal4 -resistance 4.0960E-04 -capacitance 1.7017E-04
    set_layer_rc -corner slow -layer Metal5 -resistance 4.8976E-04 -capacitance 2.1984E-04
    set_layer_rc -corner slow -via Via1 -resistance 2.0000E-02
    set_layer_rc -corner slow -via Via2 -resistance 2.0000E-02
    set_layer_rc -corner slow -via Via3 -resistance 2.0000E-02
    set_layer_rc -corner slow -via Via4 -resistance 2.0000E-02
    set_wire_rc -signal -corner slow \
            -h_resistance 1.2105E-03 -h_capacitance 2.2579E-04 \
            -v_resistance 1.5548E-03 -v_capacitance 1.5609E-04
    set_wire_rc -clock -corner slow \
            -h_resistance 9.9586E-04 -h_capacitance 1.5971E-04 \
            -v_resistance 2.2691E-03 -v_capacitance 1.4648E-04
}

# Corner fast, capacitance scaled by 0.88 as extraction scales it
if {[sta::find_scene fast] ne "NULL"} {
    set_layer_rc -corner fast -layer Metal1 -resistance 7.4178E-04 -capacitance 1.5428E-04
    set_layer_rc -corner fast -layer Metal2 -resistance 1.2326E-03 -capacitance 9.0263E-05
    set_layer_rc -corner fast -layer Metal3 -resistance 5.0384E-04 -capacitance 1.5344E-04
    set_layer_rc -corner fast -layer Metal4 -resistance 4.0960E-04 -capacitance 1.3370E-04
    set_layer_rc -corner fast -layer Metal5 -resistance 4.8976E-04 -capacitance 1.7273E-04
    set_layer_rc -corner fast -via Via1 -resistance 2.0000E-02
    set_layer_rc -corner fast -via Via2 -resistance 2.0000E-02
    set_layer_rc -corner fast -via Via3 -resistance 2.0000E-02
    set_layer_rc -corner fast -via Via4 -resistance 2.0000E-02
    set_wire_rc -signal -corner fast \
            -h_resistance 1.2105E-03 -h_capacitance 1.7741E-04 \
            -v_resistance 1.5548E-03 -v_capacitance 1.2264E-04
    set_wire_rc -clock -corner fast \
            -h_resistance 9.9586E-04 -h_capacitance 1.2549E-04 \
            -v_resistance 2.2691E-03 -v_capacitance 1.1509E-04
}
