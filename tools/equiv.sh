#!/bin/sh
# Equivalence of a layout netlist with its RTL
set -eu
netlist=$(realpath "$1")
work=$(realpath -m "$2")
stages=$(realpath "$SYNTH_DIR/stages")
rm -rf "$work"
mkdir -p "$work/in"

# reference without the scan outputs, which the RTL ties low
libs=""
for lib in $SYNTH_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$DESIGN_TOP" $libs --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# candidate with scan_out turned into a wire, and the synthesis stages as hints
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
cp -r "$stages" "$work/in/stages"

dont_care=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.findings"; then
  dont_care=dont_care
fi
# The job runs in its own folder, so the libraries go by their real paths.
lib_list=$(for lib in $SYNTH_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: PASS"
