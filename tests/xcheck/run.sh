#!/bin/bash
set -euo pipefail
netlist=$1
work=$2
flush=${3:-1000}
mkdir -p "$work"

python3 tests/gate_models.py "$work/cells.v"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv "$netlist" "$work/cells.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/xcheck.vvp" +flush="$flush" +id="${XCHECK_ID:-474E5401}" | tee "$work/xcheck.log"
grep -q "^XCHECK PASS" "$work/xcheck.log"
