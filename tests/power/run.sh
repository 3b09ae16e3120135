#!/bin/bash
set -euo pipefail
database=$1
work=$2
if [[ ! -f $database ]]; then
  echo "no database $database"
  exit 1
fi
mkdir -p "$work"
rm -f "$work"/*.vcd "$work"/*.txt "$work"/*.spef

# NETLIST AND MODELS
NETLIST_DB=$database NETLIST=$work/netlist.v openroad -threads 4 -exit -no_init tests/netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
python3 tests/power/cell_models.py "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$work/cells.sv" > /dev/null

# GATE-LEVEL BENCH
# The cells are read as a library, so that the ones that the netlist leaves unused do not become tops.
# POWER_DESIGN names another revision's design description, whose bench expects its ID.
design=${POWER_DESIGN:-design.json}
read -r -a bench < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
read -r -a include < <(python3 -c 'import json, sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --timescale 1ns/1ps -j 4 "${include[@]}" -Mdir "$work/obj" -o gnateater_gate \
  -v "$work/cells.sv" tb/models/*.sv "$work/netlist.v" "${bench[@]}" tests/power/power_window.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# ACTIVITY
# Each run goes once to its end, which must pass and gives the window, and once more to the end of the
# window with the activity inside it dumped. The second run must take the same course as the first.
figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3; exit }' "$1")
  if [[ ! $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "$1: figure $2 not read" >&2
    return 1
  fi
  echo "$value"
}

simulate() {
  local run=$1 test=$2 from_figure=$3 to_figure=$4
  local from to
  "$work/obj/gnateater_gate" "+test=$test" "+period_ns=$period" > "$work/$run.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$work/$run.log" || grep -q "^BENCH FAIL\|^ERROR" "$work/$run.log"; then
    grep "^ERROR\|^BENCH" "$work/$run.log" | head -5
    echo "+test=$test does not pass on the netlist"
    return 1
  fi
  from=$(figure "$work/$run.log" "$from_figure")
  to=$(figure "$work/$run.log" "$to_figure")
  "$work/obj/gnateater_gate" "+test=$test" "+period_ns=$period" "+power_from_ns=$from" "+power_to_ns=$to" \
    "+power_vcd=$work/$run.vcd" > "$work/${run}_window.log" 2>&1
  if ! grep -q "^POWER WINDOW" "$work/${run}_window.log" || grep -q "^ERROR" "$work/${run}_window.log"; then
    tail -5 "$work/${run}_window.log"
    echo "+test=$test did not reach the end of its window"
    return 1
  fi
  if [[ $(figure "$work/${run}_window.log" "$from_figure") != "$from" ]]; then
    echo "+test=$test took another course when dumped"
    return 1
  fi
  printf 'plusargs +test=%s\nwindow_ns %s %s\n' "$test" "$from" "$to" > "$work/$run.window.txt"
}

simulate traffic workload traffic_start_ns traffic_end_ns &
traffic_job=$!
simulate bist mbist bist_start_ns bist_end_ns &
bist_job=$!
failed=0
wait $traffic_job || failed=1
wait $bist_job || failed=1
if ((failed)); then
  exit 1
fi

# POWER
power() {
  local run=$1 mode=$2
  POWER_DB=$database POWER_MODE=$mode POWER_VCD=$work/$run.vcd POWER_FIGURES=$work/$run.txt \
    openroad -threads 4 -exit -no_init flow/power.tcl > "$work/${run}_power.log" 2>&1 \
    || { tail -20 "$work/${run}_power.log"; return 1; }
  cat "$work/$run.window.txt" >> "$work/$run.txt"
}

power traffic func
power bist mbist
python3 tests/power/compare.py "$work/traffic.txt" "$work/bist.txt" | tee "$work/power.txt"
