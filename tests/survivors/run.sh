#!/bin/sh
# Survivors of the mutant draw applied by hand: run.sh [NUMBER ...]
# Each survivor is applied by apply.py to a copy of rtl/ under build/survivors/, and the whole bench list runs on
# it; the summary names the runs that fail. Survivor 15 is also proved not to change the lane's slab entries
# (lane_sticky.sv). A copy that cannot be made or built, or a proof that does not finish as proved, fails.
set -eu

: "${SURVIVOR_PROOF:?SURVIVOR_PROOF must name the command of the proof for survivor 15}"
cd "$(dirname "$0")/../.."
out=build/survivors
numbers=${*:-3 15 19 25 30}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

for number in $numbers; do
  copy=$out/m$number
  rm -rf "$copy"
  mkdir -p "$copy/tb"
  python3 tests/survivors/apply.py "$number" rtl "$copy/rtl"
  cp tb/* "$copy/tb/"
  ln -s "$(pwd)/models" "$copy/models"
  ln -s "$(pwd)/model" "$copy/model"
  BENCH_BUILD=$(pwd)/$copy/build "$copy/tb/run_bench.sh" > "$copy/bench.txt" 2>&1 || true
  if ! grep -q "^[0-9]* passed, [0-9]* failed$" "$copy/bench.txt"; then
    tail -5 "$copy/bench.txt"
    echo "survivor $number: the bench did not run, see $copy/bench.txt" | tee -a "$summary"
    exit 1
  fi
  failed=$(grep "^FAIL " "$copy/bench.txt" | awk '{print $2}' | tr '\n' ' ')
  echo "survivor $number: $(tail -1 "$copy/bench.txt")${failed:+; failing: $failed}" | tee -a "$summary"
done

# Survivor 15 against the slab round of every input the lane can see
# The equivalence checker compares the lane's rounded slab entry of the mutant copy against that of the
# unchanged RTL.
if echo " $numbers " | grep -q " 15 "; then
  proof=$out/lane_sticky
  mkdir -p "$proof"
  slab="mts_shift_sticky.sv mts_slab_align.sv mts_slab_add.sv mts_rf_round.sv"
  {
    for file in $slab; do echo "rtl/$file"; done
    echo tests/survivors/lane_sticky.sv
  } > "$proof/reference.f"
  {
    echo "-D SURVIVOR_15"
    for file in $slab; do echo "$out/m15/rtl/$file"; done
    echo tests/survivors/lane_sticky.sv
  } > "$proof/candidate.f"
  $SURVIVOR_PROOF "$proof" lane_sticky "$proof/reference.f" "$proof/candidate.f" > "$out/lane_sticky.log" 2>&1 || {
    tail -3 "$out/lane_sticky.log"
    echo "survivor 15: the proof against the slab round failed, see $out/lane_sticky.log" | tee -a "$summary"
    exit 1
  }
  echo "survivor 15: proved to leave every slab entry of the lane unchanged" | tee -a "$summary"
fi
