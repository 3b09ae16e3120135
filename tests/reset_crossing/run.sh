#!/bin/bash
set -euo pipefail
if [[ $# -ne 2 ]]; then
  echo "usage: tests/reset_crossing/run.sh SOURCE WORK"
  exit 1
fi
source=$1
work=$2
command -v iverilog > /dev/null || { echo "iverilog not found"; exit 1; }
for file in rtl/csr.sv rtl/csr_drop_counter.sv rtl/sync_bit.sv; do
  [[ -f $source/$file ]] || { echo "missing $source/$file"; exit 1; }
done
mkdir -p "$work"
iverilog -g2012 -o "$work/csr_reset.vvp" tests/reset_crossing/csr_reset_tb.sv \
  "$source/rtl/csr.sv" "$source/rtl/csr_drop_counter.sv" "$source/rtl/sync_bit.sv"
timeout 60 vvp -n "$work/csr_reset.vvp" | tee "$work/csr_reset.log"
grep -q "^PASS reset crossing" "$work/csr_reset.log"
