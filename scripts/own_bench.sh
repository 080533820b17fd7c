#!/bin/bash
# One of the own Icarus benches of orangite_mud. Usage: own_bench.sh NAME [RTL folder] [build folder]
# NAME is a folder under tests/ with one *_tb.sv; its verdict line starts with NAME in capitals, '_' as '-'.
set -euo pipefail
name=$1
rtl=${2:-rtl}
out=${3:-build/$name}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench=$(ls tests/"$name"/*_tb.sv)
top=$(basename "$bench" .sv)
word=$(echo "$name" | tr a-z_ A-Z-)
mkdir -p "$out"

files=$(/usr/bin/python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))' "$rtl")
iverilog -g2012 -DFUNCTIONAL -I tests -o "$out/sim" -s "$top" "$bench" $files \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    > "$out/build.log" 2>&1

# Only the last verdict line counts, so a crash, a watchdog or a missing line fails.
timeout 120 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
grep -E "^(ERROR|UNKNOWN|$word)" "$out/sim.log" || true
grep "^$word " "$out/sim.log" | tail -1 | grep -q "^$word PASS"
