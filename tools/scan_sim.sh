#!/bin/sh
# Scan shift simulation in poppy: scan_sim.sh FILES START SEED [PLUSARG ...]
set -eu
files=$1
start=$2
seed=$3
shift 3
threads=${THREADS:-4}

# Pick the start state of the netlist
# A random start draws every register of the netlist instance (scan_tb.dut) once, as silicon powers
# up, so the unload of the captured state toggles like the real one. The two-state part is a trial
# mode of poppy, so every run from it is held to the same checks as the run from unknown.
case $start in
  unknown) start_options="" ;;
  random) start_options="--two-state=random:$seed --two-state-scope scan_tb.dut" ;;
  *) echo "scan_sim.sh: start must be unknown or random, not $start" >&2; exit 2 ;;
esac

# Compile and run at zero delay
exec poppy sim -f "$files" --top scan_tb --seed "$seed" -nospecify --threads "$threads" \
  --build-threads "$threads" $start_options "$@"
