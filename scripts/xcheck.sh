#!/usr/bin/env bash
set -euo pipefail
out=build/xcheck
mkdir -p $out
netlist=${1:-}
if [ -n "$netlist" ]; then
  sources="$netlist $FLOW_HOME/platforms/asap7/verilog/stdcell/*.v"
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $sources models/*.sv scripts/sim/ICGx1_ASAP7_75t_L.v 2> $out/compile.log || { cat $out/compile.log; exit 1; }
vvp -n $out/xcheck.vvp | tee $out/run.log
grep -q '^XCHECK PASS' $out/run.log
