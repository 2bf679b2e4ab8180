#!/bin/bash
# Fraction of the workload's cycles in which each register group is written, from the
# testbench's workload run with write_activity.sv bound into the RTL
set -euo pipefail

work=${1:-build/checks/write_activity}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"

sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")
verilator --binary --timing --timescale 1ns/1ps -j "$threads" --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL \
  --top-module tillite_mvr_tb -Itb -Irtl \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/cells/clock_gate.sv $sources tb/tillite_mvr_tb.sv tests/power/write_activity.sv \
  -o bench > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "WRITE ACTIVITY FAIL: build"; exit 1; }

"$work/obj/bench" +test=workload +period_ns=8.51 > "$work/run.log" 2>&1
grep -q "^BENCH PASS" "$work/run.log" || { tail -5 "$work/run.log"; echo "WRITE ACTIVITY FAIL: bench"; exit 1; }

# The clk counters count every core cycle of the run. Groups go to activity.txt and the
# clock gates, by instance, to gates.txt.
awk '/^ACTIVITY/ && $2 != "gate" { printf "%-28s %6d flops  written in %6.2f%% of %d cycles\n", $2, $3, 100 * $4 / $5, $5 }' \
  "$work/run.log" > "$work/activity.txt"
awk '/^ACTIVITY gate/ { sub(/^tillite_mvr_tb\.dut\./, "", $6); sub(/\.u_gate_activity$/, "", $6)
                        printf "%-60s open in %6.2f%% of %d cycles\n", $6, 100 * $4 / $5, $5 }' \
  "$work/run.log" > "$work/gates.txt"
if [ ! -s "$work/activity.txt" ] || [ ! -s "$work/gates.txt" ]; then
  echo "WRITE ACTIVITY FAIL: no counters"
  exit 1
fi
cat "$work/activity.txt"
echo "$(wc -l < "$work/gates.txt") clock gates in $work/gates.txt"
