#!/bin/bash
# Four-state simulation in Icarus of the RTL ("rtl": the files that DESIGN_JSON lists, design.json
# by default), a netlist (.v) or a database (.odb)
set -euo pipefail

design=${1:-rtl}
work=${2:-build/checks/four_state}
threads=${THREADS:-4}
library=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# Sources and cell models
# The RTL instantiates the clock gate, which takes the kit's own model. A netlist takes
# cells built by Yosys from the kit's Liberty: their flops update in the nonblocking
# region, so a register deep in a clock tree still samples the old data, where the kit's
# primitives would race. read_liberty skips the clock gate, whose model is our own.
case "$design" in
  rtl)
    sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")
    cells="$library/sg13g2_stdcell/verilog/sg13g2_stdcell.v $library/sg13g2_stdcell/verilog/sg13g2_udp.v"
    ;;
  *.v|*.odb)
    if [ ! -f "$design" ]; then
      echo "FOUR-STATE FAIL: no file $design"
      exit 1
    fi
    sources=$design
    if [[ "$design" == *.odb ]]; then
      printf 'read_db %s\nwrite_verilog %s\n' "$design" "$work/netlist.v" > "$work/write_netlist.tcl"
      openroad -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
        || { tail -5 "$work/netlist.log"; echo "FOUR-STATE FAIL: no netlist from $design"; exit 1; }
      sources=$work/netlist.v
    fi
    yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
    cells="$work/cells.v tests/cells/clock_gate.sv"
    ;;
  *)
    echo "FOUR-STATE FAIL: $design is neither rtl, a netlist nor a database"
    exit 1
    ;;
esac

# Build
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tests/four_state/four_state_tb.sv $sources $cells \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || {
    grep -E "error|sorry: \"" "$work/build.log" | head -20
    echo "FOUR-STATE FAIL: $design does not build in Icarus"
    exit 1
  }

# Run
echo "Simulating $design"
vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/simulation.log"
grep -q "^FOUR-STATE PASS" "$work/simulation.log"
