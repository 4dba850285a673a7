#!/usr/bin/env bash
# =============================================================================
# equiv.sh  Equivalence of a gate netlist with the RTL by eqcheck
# =============================================================================
#
# usage: equiv.sh NETLIST OUT_DIR
# Environment: SYNTH_RTL, SYNTH_LIBS, NUM_CONTEXTS, SYNTH_DIR (the stages of
# the synthesis run), EQ_LIBS (every library that the netlist may use),
# EQ_IGNORED_CELLS (cells without logic, such as taps), THREADS, EQ_BUDGET_S,
# SYNTH_CMD, EQ_CMD.

set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
root=$(pwd -P)
stages=$(realpath "$SYNTH_DIR/stages")

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference, without the scan outputs that the layout flow rewires
rtl=()
for file in $SYNTH_RTL; do
  rtl+=("$(cd "$root" && realpath "$file")")
done
libs=()
for lib in $SYNTH_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
"$SYNTH_CMD" ref --top kmb "${libs[@]}" -G "NUM_CONTEXTS=$NUM_CONTEXTS" \
  --remove-port scan_out --findings in/ref.findings -o in/ref.v "${rtl[@]}" \
  > ref.log 2>&1

# netlist copy with scan_out as an inner wire
python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header, separator, body = text.partition(");")
header = re.sub(r",\s*scan_out\b", "", header)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body)
if count != 1:
    sys.exit("equiv.sh: no scan_out output in the netlist")
open(sys.argv[2], "w").write(header + separator + body)
PYTHON

cp -r "$stages" in/stages

# x in the reference lets the netlist take any value there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
fi

lib_list=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
ignored=$(for cell in ${EQ_IGNORED_CELLS:-}; do printf "'%s', " "$cell"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'kmb'
verilog_design2_top: 'kmb'
liberty_files: [${lib_list%, }]
ignored_cells: [${ignored%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQ_BUDGET_S:-1200}
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

start=$(date +%s)
status=0
"$EQ_CMD" --config job.yaml > run.log 2>&1 || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s, $work/run.log"
tail -n 5 run.log
exit $status
