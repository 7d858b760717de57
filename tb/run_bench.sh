#!/bin/sh
# Testbench build and runs in Verilator
set -eu

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
period=1.111
mkdir -p "$build"

# Collect the design files, package first
{
  echo rtl/mts_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/mts_pkg.sv$'
  ls models/*.v
  for library in "$cells"/asap7sc7p5t_*.v; do
    echo "-v $library"
  done
  cat tb/bench.f
} > "$build/files.f"

# Build
echo "building the testbench in $build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module mts_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# Run every test, or the ones named (tb/run_bench.sh hits errors); RUN_ARGS adds plusargs to every run,
# such as +verilator+rand+reset+2 for a random start, and BENCH_BUILD sets the build folder
passed=0
failed=0
start=$(date +%s)
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed 's/.*+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test "; then
    continue
  fi
  log="$build/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vmts_tb" $plusargs ${RUN_ARGS:-} +period_ns=$period > "$log" 2>&1 || true
  t1=$(date +%s.%N)
  seconds=$(echo "$t1 - $t0" | bc)
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|BENCH ERROR\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  (${seconds} s)  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (${seconds} s), see $log"
    grep "BENCH ERROR\|BENCH FAIL\|%Error" "$log" | head -5
  fi
done < tb/tests.list
echo "bench runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
