#!/usr/bin/env bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

# Take another file list, design description, build folder, lane count, defines or extra plusargs from
# the environment
files=${BENCH_FILES:-tb/bench.f}
lanes=${BENCH_LANES:-2}
design=${BENCH_DESIGN:-design.json}
# Build with the bench defines of the design description, as the sign-off command does, and any others
# that the environment gives
if ! design_defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design"); then
  echo "cannot read the bench defines of $design"
  exit 1
fi
defines=()
for define in $design_defines ${BENCH_DEFINES:-}; do
  defines+=("-D$define")
done
if [ "$lanes" = 2 ]; then
  build=${BENCH_BUILD:-build/bench/obj}
else
  build=${BENCH_BUILD:-build/bench/obj_lanes$lanes}
fi
period_ns=0.709

runs=(
  "+test=workload"
  "+test=bubbles +seed=1"
  "+test=gaps +seed=2"
  "+test=backpressure +seed=3"
  "+test=stripes"
  "+test=flat_edge"
  "+test=framing"
  "+test=errors +seed=5"
  "+test=core_reset"
  "+test=csr_reset"
  "+test=registers"
  "+test=random +seed=4"
)

# Keep the one-lane build to the stream runs
if [ "$lanes" = 1 ]; then
  runs=(
    "+test=workload"
    "+test=stall"
    "+test=bubbles +seed=1"
    "+test=backpressure +seed=3"
    "+test=random +seed=4"
  )
fi

# Build once, with the options of the sign-off build
echo "building the bench from $files at $lanes lane(s) into $build${BENCH_DEFINES:+ with $BENCH_DEFINES}"
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY --x-initial unique --x-assign unique \
    -DOCCLUSION_BLENDER_LANES="$lanes" "${defines[@]}" --top-module occlusion_blender_tb -f "$files" --Mdir "$build" -o bench -j 2 \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each test named on the command line, or all, and keep its log
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g')
  test=$(echo "$run" | sed -e 's/.*+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/bench" $run ${BENCH_ARGS:-} +period_ns=$period_ns > "$log" 2>&1
  finish=$(date +%s.%N)
  seconds=$(echo "$finish - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    printf '%-28s PASS  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'FAIL:\|MISMATCH\|%Error' "$log")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done

printf 'total run time %.2f s, %d run(s) failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
