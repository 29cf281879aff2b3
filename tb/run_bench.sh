#!/usr/bin/env bash
# Build and run the die testbench
#
# Usage: tb/run_bench.sh [plusargs entry ...]   e.g. tb/run_bench.sh "+test=reset +seed=3"
# RTL_FILES replaces the RTL file list, BUILD the build folder (default build/bench), and
# VERILATOR_FLAGS adds build options.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/bench}
mkdir -p "$BUILD"

# Make a run-time model of the clock-gate cell from the kit's RVT model
KIT_CELLS=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_MODEL=$BUILD/ICGx1_ASAP7_75t_L.v
if [ ! -f "$KIT_CELLS" ]; then
  echo "run_bench: kit cell models not found at $KIT_CELLS"
  echo "0 passed, 1 failed"
  exit 1
fi
awk '
  /^primitive altos_latch \(/ && !seen { keep = 1; seen = 1 }
  /^module ICGx1_ASAP7_75t_R / { keep = 1 }
  keep && /specify/ { skip = 1 }
  keep && !skip { print }
  keep && /endspecify/ { skip = 0 }
  /^endprimitive/ || /^endmodule/ { keep = 0 }
' "$KIT_CELLS" |
  sed -e 's/_ASAP7_75t_R/_ASAP7_75t_L/' \
      -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;/' \
  > "$GATE_MODEL"
if ! grep -q "module ICGx1_ASAP7_75t_L" "$GATE_MODEL"; then
  echo "run_bench: could not make the clock-gate model"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES="rtl/rast_pkg.sv $(ls rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv 2>/dev/null | tr '\n' ' ')"
fi
echo "run_bench: building in $BUILD"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module rast_tb --Mdir "$BUILD/obj" --build-jobs 4 --threads 1 ${VERILATOR_FLAGS:-} \
      $RTL_FILES "$GATE_MODEL" tb/rast_tb.sv > "$BUILD/build.log" 2>&1; then
  tail -30 "$BUILD/build.log"
  echo "run_bench: build failed (see $BUILD/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs
if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  RUNS=(
    "+test=workload"
    "+test=random_mix"
    "+test=random_edges +seed=2"
    "+test=random_dense +seed=3"
    "+test=backpressure +seed=4"
    "+test=backpressure +seed=5"
    "+test=r1_closes"
    "+test=r2_dose"
    "+test=r3_stripes"
    "+test=reset +seed=6 +capture"
    "+test=edges"
    "+test=queue"
  )
fi

passed=0
failed=0
start=$(date +%s%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$BUILD/$name.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vrast_tb" $run +period_ns=0.909 > "$log" 2>&1
  milliseconds=$((($(date +%s%N) - run_start) / 1000000))
  grep "^FIGURE gray\|^FIGURE close" "$log" | sed 's/^/  /'
  # Skip the simulator's own closing report, whose lines start with "- "
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "PASS  %-32s %6d ms\n" "$name" "$milliseconds"
    passed=$((passed + 1))
  else
    printf "FAIL  %-32s %6d ms  (%s)\n" "$name" "$milliseconds" "$log"
    grep -m 3 "ERROR" "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
total=$((($(date +%s%N) - start) / 1000000))
printf "run_bench: %d ms for %d runs\n" "$total" "${#RUNS[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
