#!/bin/bash
# proves a netlist of the partition equal to its RTL: the synthesized one (.v, with the synthesis
# stages as hints) or that of a layout (.odb)
set -euo pipefail
here=$(realpath "$(dirname "$0")")
work=$1
synth=$2
design=$3
settings=$4
shift 4
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
design=$(realpath "$design")

eval "$(sed -n 's/^export \([A-Z_0-9]*\) = \(.*\)/\1="\2"/p' "$settings")"
libs=()
for vt in $LPM_FREE_VTS; do
  name=LPM_LIBS_${vt}_SS
  for lib in ${!name}; do
    libs+=("$lib")
  done
done
libs+=("$LPM_SRAM_LIB")

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

gatesyn ref --top lpm_port $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1 || { tail ref.log; exit 1; }

# the netlist without taps, and with the scan outputs made inner wires
hints=""
if [[ $design == *.odb ]]; then
  LPM_ODB=$design LPM_VERILOG=$work/in/design.v /usr/local/bin/laypnr -no_splash -exit "$here/../flow/odb_to_verilog.tcl" > write.log 2>&1 || { tail write.log; exit 1; }
else
  cp "$design" in/design.v
  cp -r "$synth/stages" in/stages
  hints="hints: ['in/stages']"
fi
python3 - "$work/in/design.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+lpm_port\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1, flags=re.S)
text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", text)
if count != 1:
    sys.exit("no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lpm_port'
verilog_design2_top: 'lpm_port'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, phy_clk]
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 900
report_json: report.json
log_file: equiv.log
$hints
JOB

/usr/bin/time -f 'equivalence %e s, %M kB' eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
