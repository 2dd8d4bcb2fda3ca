#!/bin/bash
# scan shift through every chain of a stitched layout in poppy: scan_shift.sh OUT PARTITION_ODB [TOP_ODB]
# a top layout takes the partition's netlist under it, and LPM_EDIT names a layout edit for a bad case
set -euo pipefail
root=$(realpath "$(dirname "$0")/..")
out=$1
partition=$2
top=${3:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# netlists from the layouts, with the LVT and SLVT cells renamed to the RVT twins that the kit models
netlist() {
  LPM_ODB=$1 LPM_VERILOG=$out/$2.v LPM_EDIT=${3:-} /usr/local/bin/laypnr -no_splash -exit -threads 1 \
    "$root/checks/scan_netlist.tcl" > "$out/$2.write.log" 2>&1 || { tail "$out/$2.write.log"; exit 1; }
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/$2.v" > "$out/$2.sim.v"
}
netlist "$partition" lpm_port "${LPM_EDIT:-}"
level=lpm_port
netlists=("$out/lpm_port.sim.v")
if [[ -n $top ]]; then
  netlist "$top" brezno_lpm
  level=brezno_lpm
  netlists+=("$out/brezno_lpm.sim.v")
fi

# chain lengths and inversions from the netlist
python3 "$root/checks/scan_chains.py" --top $level $(printf -- '--netlist %s ' "${netlists[@]}") \
  --table "$out/scan_chains.svh" > "$out/chains.log" 2>&1 || { cat "$out/chains.log"; exit 1; }
tail -1 "$out/chains.log"

defines=()
[[ $level == brezno_lpm ]] && defines+=(+define+SCAN_TOP)
start=$(date +%s)
status=0
poppy sim --timescale 1ns/1ps -nospecify --threads 2 "$cells"/asap7sc7p5t_*.v "$root/tb/fakeram_256x128.sv" \
  "${netlists[@]}" "$root/rtl/lpm_pkg.sv" +incdir+"$out" "${defines[@]}" "$root/checks/scan_shift_tb.sv" \
  --top scan_shift_tb > "$out/sim.log" 2>&1 || status=$?
grep -E '^chain [0-9]+:' "$out/sim.log" || true
echo "$level scan shift: $(grep -cE '^chain [0-9]+:.* pass$' "$out/sim.log") chains pass, $(( $(date +%s) - start )) s"
grep -q '^SCAN PASS' "$out/sim.log" && [[ $status -eq 0 ]] || { grep -E 'SCAN FAIL|rror' "$out/sim.log" | head -5; exit 1; }
