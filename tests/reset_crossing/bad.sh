#!/bin/bash
set -uo pipefail
if [[ $# -ne 2 ]]; then
  echo "usage: tests/reset_crossing/bad.sh SOURCE WORK"
  exit 1
fi

# The released front end clears the done synchronizer at once, so the bench must see the load enable move
# between reg_clk edges and fail for that reason alone.
if tests/reset_crossing/run.sh "$1" "$2"; then
  echo "FAIL the bench passed on $1"
  exit 1
fi
grep -q "^FAIL accept changed to 1 at .* between reg_clk edges" "$2/csr_reset.log" || {
  echo "FAIL the bench did not fail on the load enable"
  exit 1
}
echo "PASS the bench fails on $1, at the load enable"
