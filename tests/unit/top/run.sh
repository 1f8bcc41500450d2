#!/bin/bash
# Build and run the directed top-level testbenches with Verilator.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/top/unit}
mkdir -p "$out"
failures=()

# Each run's own output is indented, so that the only line starting with
# PASS is the verdict at the end.
report() {
  local name=$1 log=$2
  sed 's/^/  /' "$log"
  if ! grep -q '^PASS' "$log"; then
    failures+=("$name")
  fi
}

# The kit's clock-gate model relies on timing checks that Verilator drops,
# so a behavioral one is used unless ICG_MODEL names another.
if [ -z "${ICG_MODEL:-}" ]; then
  ICG_MODEL=$out/ICGx1_ASAP7_75t_R.sv
  cat > "$ICG_MODEL" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
fi
sources=("$ICG_MODEL" "$root/rtl/pia_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v pia_pkg.sv))

# DIRECTED RUN
echo "directed run"
if verilator --binary --timing --timescale 1ns/100ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module pia_top_tb -Mdir "$out/obj" \
     "${sources[@]}" "$here/pia_top_tb.sv" > "$out/build.log" 2>&1; then
  "$out/obj/Vpia_top_tb" > "$out/run.log" 2>&1
else
  echo "build failed, see $out/build.log" > "$out/run.log"
fi
report directed "$out/run.log"

# CASE FILES
echo "case files from the reference model"
rm -rf "$out/cases"
if ! python3 -B "$here/make_cases.py" --out "$out/cases" > "$out/cases.log" 2>&1; then
  failures+=("case files")
fi
sed 's/^/  /' "$out/cases.log"

# CASE BENCH
# Registers without a reset value start from random values when a run asks
# for it with +verilator+rand+reset+2, and from zero otherwise.
bench=$out/case_obj/Vpia_top_case_tb
verilator --binary --timing --timescale 1ns/100ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module pia_top_case_tb -Mdir "$out/case_obj" \
  "${sources[@]}" "$here/pia_top_case_tb.sv" > "$out/case_build.log" 2>&1 || rm -f "$bench"

# LATENCY BEHIND AN UNLOAD
# Registers start from zero and the reset lasts four cycles, so that a fault
# of the short reset cannot show up here.
echo "latency of an atom taken just after a BATCH_END record left the egress"
log=$out/latency_after_unload.log
timeout 120 "$bench" +cases="$out/cases" +test=latency_after_unload +pulse=4 > "$log" 2>&1 || echo "exit status $?" >> "$log"
report latency "$log"

# SHORT RESET FROM RANDOM POWER-UP STATE
# Seeds are fixed, so a run can be repeated from its log's name.
mkdir -p "$out/power_up"
rm -f "$out"/power_up/*.log
power_ups=0
for plan in 1:200 2:400 3:400 4:1000; do
  pulse=${plan%:*}
  runs=${plan#*:}
  seq $((pulse * 100000 + 1)) $((pulse * 100000 + runs)) \
    | xargs -P 4 -I{} sh -c "timeout 60 '$bench' +cases='$out/cases' +test=power_up +pulse=$pulse \
        +verilator+seed+{} +verilator+rand+reset+2 > '$out/power_up/pulse${pulse}_seed{}.log' 2>&1 \
        || echo \"exit status \$?\" >> '$out/power_up/pulse${pulse}_seed{}.log'"
  logs=$(ls "$out"/power_up/pulse${pulse}_seed*.log 2> /dev/null | wc -l)
  failed=$(grep -L '^PASS' "$out"/power_up/pulse${pulse}_seed*.log 2> /dev/null | sort -V)
  count=$(printf '%s' "$failed" | grep -c . || true)
  count=$((count + runs - logs))
  power_ups=$((power_ups + runs))
  echo "reset pulse of $pulse cycle(s): $count of $runs power-ups failed"
  for file in $(printf '%s\n' "$failed" | head -n 3); do
    echo "  $(basename "$file" .log): $(grep -m 1 'ERROR\|exit status' "$file")"
  done
  if [ "$count" -ne 0 ]; then
    failures+=("power-up with a $pulse-cycle reset")
  fi
done

if [ ${#failures[@]} -eq 0 ]; then
  echo "PASS: directed run, latency behind an unload and $power_ups power-ups with a short reset"
else
  joined=$(printf '%s, ' "${failures[@]}")
  echo "FAIL: ${joined%, }"
  exit 1
fi
