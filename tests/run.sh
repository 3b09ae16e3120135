#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAILED: $name"
    failed=$((failed + 1))
  fi
}

step "sign-off lock, design and bench" \
  signoff run signoff/gnateater.toml --only lock,design,bench --out build/ci/bench
step "sign-off mutants" \
  signoff run signoff/gnateater.toml --only mutants --out build/ci/mutants
step "sign-off coverage" \
  signoff run signoff/gnateater.toml --only coverage --out build/ci/coverage
step "revision 2 sources" make eco-src
step "revision 2: saturation bench on the RTL" make eco-saturation
step "revision 2: saturation bench on the released RTL" make eco-saturation-bad
step "revision 2: sign-off lock, design and bench" \
  signoff run signoff/gnateater_eco1.toml --only lock,design,bench --out build/ci/eco1_bench
step "revision 2: sign-off mutants" \
  signoff run signoff/gnateater_eco1.toml --only mutants --out build/ci/eco1_mutants
step "revision 2: sign-off coverage" \
  signoff run signoff/gnateater_eco1.toml --only coverage --out build/ci/eco1_coverage
step "release 2.0 sources" make g16-src
step "release 2.0: sign-off lock, design and bench" \
  signoff run signoff/gnateater_g16.toml --only lock,design,bench --out build/ci/g16_bench
step "release 2.0: saturation bench on the RTL" \
  tests/saturation/run.sh rtl build/gnateater_g16/saturation_rtl build/gnateater_g16/src
step "release 2.0: register port reset crossing" \
  tests/reset_crossing/run.sh build/gnateater_g16/src build/ci/reset_crossing
step "register port reset crossing on the released RTL, which must fail" \
  tests/reset_crossing/bad.sh . build/ci/reset_crossing_released
step "releases 1.0.2 and 1.1.1 sources" make v102-src v111-src
step "release 1.0.2: sign-off lock, design and bench" \
  signoff run signoff/gnateater_v102.toml --only lock,design,bench --out build/ci/v102_bench
step "release 1.0.2: register port reset crossing" \
  tests/reset_crossing/run.sh build/gnateater_v102/src build/ci/v102_reset_crossing
step "release 1.1.1: sign-off lock, design and bench" \
  signoff run signoff/gnateater_v111.toml --only lock,design,bench --out build/ci/v111_bench
step "release 1.1.1: register port reset crossing" \
  tests/reset_crossing/run.sh build/gnateater_v111/src build/ci/v111_reset_crossing
step "release 2.0: sign-off coverage" \
  signoff run signoff/gnateater_g16.toml --only coverage --out build/ci/g16_coverage
step "flow through placement" make place
if [ -f build/gnateater/place.odb ]; then
  step "early sign-off on the placed design" signoff run signoff/gnateater.toml --early build/gnateater/place.odb
  step "floorplan and scan check" make check
  step "floorplan check on a damaged design" make check-bad
  step "scan chain check" make check-scan
  step "scan chain check on damaged chains" make check-scan-bad
else
  failed=$((failed + 5))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
