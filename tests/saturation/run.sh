#!/bin/bash
set -euo pipefail
if [[ $# -lt 1 || $# -gt 3 ]]; then
  echo "usage: tests/saturation/run.sh rtl|NETLIST [WORK] [SOURCE]"
  exit 1
fi
design=$1
source=${3:-build/gnateater_eco1/src}
if [[ $design == rtl ]]; then
  work=${2:-build/saturation_rtl}
else
  work=${2:-build/saturation_$(basename "$design" .v)}
fi
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "$tool not found"; exit 1; }
done

# SOURCES
liberty=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
bench=()
for file in model/gnateater_model_pkg.sv tb/gnateater_tb_pkg.sv tb/csr_driver.sv tb/ingress_driver.sv \
  tb/egress_monitor.sv tb/acm_driver.sv tb/gnateater_saturation_tb.sv \
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv \
  tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv; do
  bench+=("$source/$file")
done
if [[ $design == rtl ]]; then
  read -r -a design_files < <(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
  design_files=("${design_files[@]/#build\/gnateater_eco1\/src/$source}")
  defines=()
else
  design_files=("$design")
  defines=(-DNETLIST)
fi
for file in "$liberty" "${bench[@]}" "${design_files[@]}"; do
  [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/saturation.log" "$work/counter_flops.svh"
python3 tests/power/cell_models.py "$liberty" "$work/cells.sv" > /dev/null

# COUNTER FLOPS OF A NETLIST
# Each counter bit is a flop instance that keeps its RTL register's name. The Liberty models hold
# the flop's state in IQ, which the bench forces.
if [[ $design != rtl ]]; then
  units=(u_drop_limit u_drop_class u_drop_nobuf u_drop_queue u_overlength)
  grep -oE '\\u_csr\.u_(drop_limit|drop_class|drop_nobuf|drop_queue|overlength)\.count\[[0-9]+\]_reg ' "$design" \
    | sort -u > "$work/counter_flops.txt" || true
  for unit in "${units[@]}"; do
    for bit in $(seq 0 31); do
      grep -qxF "\\u_csr.$unit.count[$bit]_reg " "$work/counter_flops.txt" \
        || { echo "$design has no flop u_csr.$unit.count[$bit]_reg"; exit 1; }
    done
  done

  flop() {
    echo "dut.\\u_csr.${units[$1]}.count[$2]_reg .IQ"
  }
  {
    echo "task automatic force_counter(int counter);"
    echo "  case (counter)"
    for number in "${!units[@]}"; do
      echo "    $number: begin"
      for bit in $(seq 0 31); do
        echo "      force $(flop "$number" "$bit") = preset_value[$bit];"
      done
      echo "    end"
    done
    echo "    default: fail(\$sformatf(\"bench: no counter %0d\", counter));"
    echo "  endcase"
    echo "endtask"
    echo
    echo "task automatic release_counter(int counter);"
    echo "  case (counter)"
    for number in "${!units[@]}"; do
      echo "    $number: begin"
      for bit in $(seq 0 31); do
        echo "      release $(flop "$number" "$bit");"
      done
      echo "    end"
    done
    echo "    default: fail(\$sformatf(\"bench: no counter %0d\", counter));"
    echo "  endcase"
    echo "endtask"
    echo
    echo "function automatic bit [31:0] counter_flops(int counter);"
    echo "  case (counter)"
    for number in "${!units[@]}"; do
      echo "    $number: return {"
      for bit in $(seq 31 -1 1); do
        echo "      $(flop "$number" "$bit"),"
      done
      echo "      $(flop "$number" 0)};"
    done
    echo "    default: return '0;"
    echo "  endcase"
    echo "endfunction"
  } > "$work/counter_flops.svh"
fi

# BUILD
# Verilator's DFG pass drops the value that a released flop must keep until its next edge, so it
# is turned off.
verilator --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps -j 4 \
  "${defines[@]}" -I"$source/model" -I"$source/tb" -I"$work" --top-module gnateater_saturation_tb \
  -Mdir "$work/obj" -o saturation -v "$work/cells.sv" "${bench[@]}" "${design_files[@]}" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# RUN
status=0
timeout 3600 "$work/obj/saturation" > "$work/saturation.log" 2>&1 || status=$?
grep -E "^(ERROR|\[)" "$work/saturation.log" | head -30 || true
verdict=$(grep -v '^- ' "$work/saturation.log" | tail -n 1)
echo "$verdict"
if ((status != 0)) || [[ $verdict != "SATURATION PASS" ]] \
  || grep -qE "^(ERROR|BENCH FAIL|SATURATION FAIL)|^%Error" "$work/saturation.log"; then
  echo "saturation run failed, exit status $status (log in $work/saturation.log)"
  exit 1
fi
