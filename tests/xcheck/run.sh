#!/bin/bash
# usage: tests/xcheck/run.sh [FILE_LIST]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bench/xcheck
mkdir -p "$out"

# The simulator is named once, in the tools' make include.
sim=$(sed -n 's/^SIM_RUN *:= *//p' tools/tools.mk)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

list=${1:-}
if [ -z "$list" ]; then
  design=${DESIGN:-designs/pia_top.json}
  [ -f "$design" ] || design=design.json
  list=$out/files.f
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$design" > "$list"
fi

# RESET RUN
# The bench flags ingress_ready and egress_valid that are X or Z at any edge
# after the first reset edge, so a pass here means they stayed known.
log=$out/reset_stream.log
status=0
$sim -f "$list" -v "$cells" --top pia_top_tb +test=reset_stream +period_ns=1 \
  > "$log" 2>&1 || status=$?

grep -h "BENCH ERROR" "$log" || true
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  echo "xcheck FAIL (exit $status, log $log)"
  exit 1
fi
echo "xcheck PASS"
