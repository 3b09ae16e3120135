#!/bin/bash
set -euo pipefail
source=${1:-build/gnateater_eco1/src}
work=${2:-build/saturation_bad}
mkdir -p "$work"

# The released RTL under the revision 2 bench and model: ID reads 0x474E5401 and the counters wrap.
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r "$source/tb" "$source/model" rtl "$work/src/"
if tests/saturation/run.sh rtl "$work" "$work/src" > "$work/bad.log" 2>&1; then
  echo "the saturation bench passed the released RTL"
  exit 1
fi
grep -q "^SATURATION FAIL" "$work/saturation.log"
grep -E "^ERROR.*(ID|went from ffffffff)" "$work/saturation.log" | head -3
echo "the saturation bench failed on the released RTL, as it must"
