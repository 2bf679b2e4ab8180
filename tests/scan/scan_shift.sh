#!/bin/bash
# Scan shift simulation of a database: netlist, cell models, Verilator build and run
set -euo pipefail

database=${1:-build/tillite_mvr/6_final.odb}
work=${2:-build/checks/scan}
threads=${THREADS:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$database" ]; then
  echo "SCAN SHIFT FAIL: no database $database"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Netlist and chain lengths
DATABASE=$database SCAN_WORK=$work openroad -exit -no_init -threads "$threads" \
  tests/scan/write_scan_netlist.tcl 2>&1 | tee "$work/netlist.log"

# Cell models
# Yosys builds the cells from the kit's Liberty. It skips the clock gate, whose function
# is a state table, so that model is our own.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# Build
verilator --binary --timing --timescale 1ns/1ps -j "$threads" --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module scan_shift_tb -I"$work" \
  tests/scan/scan_shift_tb.sv tests/cells/clock_gate.sv "$work/cells.v" "$work/netlist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: the testbench does not build"; exit 1; }

# Run
"$work/obj/Vscan_shift_tb" 2>&1 | tee "$work/simulation.log"
grep -q "^SCAN SHIFT PASS" "$work/simulation.log"
