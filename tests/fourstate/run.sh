#!/usr/bin/env bash
# Four-state simulation of the top in Icarus. The SystemVerilog RTL is elaborated by Yosys
# into plain Verilog first, because Icarus does not read all of it; processes stay processes.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/fourstate}
rtl_dir=${2:-$root}
mkdir -p "$out"
out=$(cd "$out" && pwd)
files=$(cd "$rtl_dir" && python3 -c 'import json; print(" ".join(json.load(open("designs/latency_monitor.json"))["files"]))')
libs="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

(cd "$rtl_dir" && yosys -q -l "$out/elaborate.log" -p "read_liberty -lib $libs; read_slang $files; hierarchy -top latency_monitor; proc; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $out/latency_monitor_rtl.v") \
    || { echo "FOURSTATE FAIL: elaboration"; exit 1; }
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "$out/latency_monitor_rtl.v" "$rtl_dir/macros/fakeregfile_128x64.sv" "$cells" \
    "$root/tests/fourstate/fourstate_tb.v" >"$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }
timeout 300 vvp -n "$out/fourstate.vvp" | tee "$out/sim.log"
grep -q '^FOURSTATE PASS' "$out/sim.log" || { echo "FOURSTATE FAIL: see $out/sim.log"; exit 1; }
