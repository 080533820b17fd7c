#!/bin/bash
# Four-state simulation of orangite_mud after reset (Icarus). Usage: four_state.sh [RTL folder] [build folder]
set -euo pipefail
rtl=${1:-rtl}
out=${2:-build/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

files=$(/usr/bin/python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))' "$rtl")
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_x_tb tests/four_state/reset_x_tb.sv $files \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    > "$out/build.log" 2>&1

# Only the verdict line counts, so a crash or a missing line fails.
vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
tail -3 "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
