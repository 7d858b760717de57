#!/bin/sh
# Equivalence of a mutant against the RTL: survivor_proof.sh WORK TOP REFERENCE_LIST CANDIDATE_LIST
set -eu
top=$2
reference_list=$3
candidate_list=$4
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7}

# Work in the real folder, since eqcheck refuses a path through a link, with its inputs one folder below
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/job.yaml" "$work/run.log" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

# Find the libraries at the slow corner
lib_options=""
lib_list=""
for vt in LVT RVT SLVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
  done
done

# Write the reference from the first list
echo "Proof: writing the reference of $top from $reference_list"
gatesyn ref --top "$top" $lib_options --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  -f "$reference_list" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}

# Synthesize the second list, with its stages as hints
echo "Proof: synthesizing $top from $candidate_list"
gatesyn --top "$top" $lib_options --threads "$threads" --period 1111 --stages "$work/in/stages" \
  -o "$work/in/net.v" -f "$candidate_list" > "$work/synth.log" 2>&1 || {
  tail -20 "$work/synth.log"
  exit 1
}

# Job: any input, nothing held
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the check; only exit 0 passes
echo "Proof: checking in $work"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Found difference|Verdict' "$work/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'
if [ $status -ne 0 ]; then
  python3 - "$work/report.json" <<'END' || true
import json
import re
import sys
buses = {}
for difference in json.load(open(sys.argv[1]))["comparison"]["differences"][:1]:
    for name, value in difference["witness"].items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match[1]] = buses.get(match[1], 0) | (value << int(match[2]))
        elif not name.startswith("$"):
            buses[name] = value
if buses:
    print("Proof: inputs of the difference: " + ", ".join(f"{name} {value:#x}" for name, value in sorted(buses.items())))
END
  echo "Proof: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "Proof: PASS"
