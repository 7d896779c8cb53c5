#!/usr/bin/env bash
# Measure of a trunk layer probe (scripts/trunk_layer_probe.tcl): runs the clock report's session
# (scripts/clock_report.tcl) at SS on ODB with the probe's SPEF and prints the mean clock arrival
# at the top's registers and each partition clk's arrival and slew. LIBS is the library list of
# the SS session, as a clock report's SS.tsv lists it ('library' lines). Outside the flow; the
# figures are the probe's own extraction, not sign-off's.
# Usage: LIBS="..." trunk_layer_measure.sh ODB SPEF OUT_FOLDER
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$1 spef=$2 out=$3
[ -s "$odb" ] && [ -s "$spef" ] && [ -n "${LIBS:-}" ] || { echo "trunk_layer_measure: missing ODB, SPEF or LIBS"; exit 2; }
mkdir -p "$out"
CLOCK_CORNER=SS CLOCK_ROLE=slow CLOCK_MODE=func CLOCK_NAME=core_clk CLOCK_LIBS="$LIBS" CLOCK_ODB="$odb" \
  CLOCK_SPEF="$spef" CLOCK_SDC="$root/constraints/latency_monitor.sdc" CLOCK_ROOT="$root" \
  CLOCK_PARTITIONS="u_stage0 u_stage1 u_stage2 u_stage3" CLOCK_FACTS="$out/SS.tsv" \
  openroad -no_init -no_splash -threads 1 -exit "$root/scripts/clock_report.tcl" >"$out/SS.log" 2>&1 || true
grep -q '^clock SS: measured' "$out/SS.log" || { echo "trunk_layer_measure: no measurement, see $out/SS.log"; exit 2; }
awk -F'\t' '$1 == "sink" {sum += $3; n++} $1 == "partition" {print "partition", $2, "arrival", $3, "slew", $4, $5}
  END {if (n == 0) {print "trunk_layer_measure: no sinks"; exit 2} printf "mean %.1f ps over %d registers\n", sum / n, n}' "$out/SS.tsv"
