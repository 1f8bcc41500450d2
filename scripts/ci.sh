#!/usr/bin/env bash
# Continuous-integration steps of every landing; each is run, timed and counted.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes here when no check in it failed. Each run has its own folder.
signoff_run() {
  local out=$1
  shift
  signoff run "$@" --out "build/signoff/$out" -j 8 2>&1 | tee "build/signoff/$out.log"
  ! grep -q "^FAIL\|^SIGNOFF FAIL\|^SIGNOFF ERROR" "build/signoff/$out.log"
}

# FUNCTION
step model python3 -m pytest -q -p no:cacheprovider tests/model
step unit-pipeline make -C tests/unit/pair_pipe all
step unit-tile make -C tests/unit/tile
step unit-top bash tests/unit/top/run.sh
step unit-unload make -C tests/unit/unload_port all
step four-state-reset bash tests/xcheck/run.sh
step lock signoff lock
step top-function signoff_run ci_top_function signoff/pia_top.toml --only lock,design,bench,coverage,mutants
step tile-function signoff_run ci_tile_function signoff/pia_tile.toml --only lock,design,bench

# TILE FLOW
step tile-flow make ci-tile
step tile-early signoff_run ci_tile_early signoff/pia_tile.toml --early build/pia_tile/6_scan_stitch.def

# TOP
step top-synthesis make ci-top-synth
step top-early signoff_run ci_top_early signoff/pia_top.toml --early build/pia_top_ci/synth/pia_top.v

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
