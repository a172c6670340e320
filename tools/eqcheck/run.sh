#!/usr/bin/env bash
# --------------------------------------------------------------------------
# run.sh
# eqcheck of a netlist against the RTL
# --------------------------------------------------------------------------
#
# run.sh TOP WORK NETLIST STAGES FILES SCAN LIB..
#   WORK     folder of the run; eqcheck reads its inputs from WORK/in
#   STAGES   gatesyn's --stages folder of the synthesis, or - for none
#   FILES    the RTL file list of the synthesis
#   SCAN     1 for a netlist with scan: scan_en is held at 0 and scan_out
#            is left out on both sides
# BOXES in the environment names modules that stay black boxes, as in the
# synthesis of a level that holds hardened blocks.
# The exit code is eqcheck's: only 0 passes.

set -u
if [ $# -lt 7 ]; then
  echo "usage: run.sh TOP WORK NETLIST STAGES FILES SCAN LIB.." >&2
  exit 5
fi
top=$1 work=$2 netlist=$3 stages=$4 files=$5 scan=$6
shift 6
here=$(cd "$(dirname "$0")" && pwd)
EQCHECK=${EQCHECK:-eqcheck}
SYNTH=${SYNTH:-gatesyn}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-4}
BUDGET_S=${BUDGET_S:-3600}

for input in "$netlist" "$files"; do
  if [ ! -s "$input" ]; then
    echo "run.sh: $input is missing" >&2
    exit 5
  fi
done

# eqcheck refuses paths through links, so work in the real folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# Reference from the RTL
lib_words=()
for lib in "$@"; do
  lib_words+=(--lib "$lib")
done
ref_words=()
for box in ${BOXES:-}; do
  ref_words+=(--blackbox "$box")
done
if [ "$scan" = 1 ]; then
  ref_words+=(--remove-port scan_out)
fi
mapfile -t sources < <(grep -v '^#' "$files" | grep -v '^$')
if ! "$SYNTH" ref --top "$top" "${lib_words[@]}" "${ref_words[@]}" --threads "$THREADS" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "run.sh: the reference was not written" >&2
  exit 5
fi

# Netlist, without scan_out where scan is in
if [ "$scan" = 1 ]; then
  "$PYTHON" "$here/drop_port.py" --top "$top" --port scan_out < "$netlist" > "$work/in/net.v" || exit 5
else
  cp "$netlist" "$work/in/net.v"
fi

# Hints of clock gating name the keys that the job needs
hints=""
needs=""
if [ "$stages" != "-" ] && [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
  if [ -f "$stages/hints.lec" ]; then
    needs=$(sed -n 's/^# the job needs //p' "$stages/hints.lec")
  fi
fi

# An x, undriven net or full or parallel case of the RTL may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

constants=""
if [ "$scan" = 1 ]; then
  constants="constants: {scan_en: 0}"
fi

libs=$(printf "'%s', " "$@")
libs=${libs%, }

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
$constants
$hints
$needs
budget_wall_s: $BUDGET_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
EOF
sed -i '/^$/d' "$work/job.yaml"

cd "$work" || exit 5
"$EQCHECK" --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h "Verdict:" eqcheck.out | sed 's/^.*\] //' | cut -c1-700
if [ $status -ne 0 ]; then
  echo "eqcheck ended with $status, see $work/eqcheck.out" >&2
fi
exit $status
