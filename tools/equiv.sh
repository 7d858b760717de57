#!/bin/sh
# Equivalence of a layout netlist against the RTL
set -eu
stage=$1
parameters=$2
shift 2
design=mts_sorter
threads=${THREADS:-4}

# Work in the real folder, since the checker refuses a path through a link, with its inputs one
# folder below
build=$(realpath build)
work=$build/$stage/equiv
rm -rf "$work" "$build/$stage/equiv.txt"
mkdir -p "$work/in"
echo "Equivalence: $stage netlist against the RTL in $work"

# Find the libraries at the slow corner, macros last
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)"
done
for macro in fakeram_256x64 fakeram7_64x256 fakeregfile_64x64; do
  libs="$libs $PLATFORM_DIR/lib/NLDM/$macro.lib"
done
lib_options=""
lib_list=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Write the reference without the scan outputs, which the RTL ties off
parameter_options=""
for parameter in $parameters; do
  parameter_options="$parameter_options -G $parameter"
done
echo "Equivalence: writing the reference"
gatesyn ref --top $design $lib_options $parameter_options --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}

# Copy the netlist with the scan outputs made inner wires
python3 - "$build/$stage/$design.v" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
cp -r "$build/synth/stages" "$work/in/stages"

# Job: three clocks, so the control rule is off, and the scan enable and test mode held low
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring', 'clk_test']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the check; only exit 0 passes
echo "Equivalence: checking"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "Equivalence: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalent $stage" > "$build/$stage/equiv.txt"
echo "Equivalence: PASS"
