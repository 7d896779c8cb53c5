#!/usr/bin/env bash
# Directed simulation of the top built with four slots a bucket, in Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/slots4}
rtl_dir=${2:-$root}
mkdir -p "$out"
out=$(cd "$out" && pwd)
files=$(cd "$rtl_dir" && python3 -c 'import json; print(" ".join(json.load(open("designs/latency_monitor.json"))["files"]))')

(cd "$rtl_dir" && verilator --binary --timing -j 4 --timescale 1ns/1ps +define+LATENCY_MONITOR_SLOTS=4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module slots4_tb --Mdir "$out/obj" -o sim "$root/tb/cell_models/asap7_cells.sv" \
    macros/fakeregfile_128x64.sv $files "$root/tests/slots4/slots4_tb.sv") >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "SLOTS4 FAIL: build"; exit 1; }
timeout 300 "$out/obj/sim" | tee "$out/sim.log"
grep -q '^SLOTS4 PASS' "$out/sim.log" || { echo "SLOTS4 FAIL: see $out/sim.log"; exit 1; }
