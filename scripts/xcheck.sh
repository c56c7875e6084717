#!/usr/bin/env bash
set -euo pipefail

out=build/xcheck
if [ "${1:-}" = "--out" ]; then
  out=$2
  shift 2
fi
netlist=${1:-}
timeout=${XCHECK_TIMEOUT:-1200}
mkdir -p $out
rm -f $out/xcheck.vvp $out/compile.log $out/run.log $out/cells.v

fail() {
  echo "XCHECK FAIL: $1" | tee -a $out/run.log
  exit 1
}

# sources
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "$netlist: no such netlist"
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  [ -d $kit ] || fail "$kit: no cell models"

  # The project's clock gate model replaces the kit's ICGx1, and the kit's RVT
  # models are renamed for the LVT and SLVT cells, which have none of their own.
  python3 scripts/sim/cell_models.py "$netlist" --kit $kit --skip ICGx1_ASAP7_75t_L --out $out/cells.v \
    || fail "no cell models for $netlist"
  sources="$netlist $out/cells.v"
  echo "xcheck: netlist $netlist"
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  echo "xcheck: RTL"
fi

iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $sources models/*.sv scripts/sim/ICGx1_ASAP7_75t_L.v \
  > $out/compile.log 2>&1 || { tail -n 20 $out/compile.log; fail "iverilog failed, see $out/compile.log"; }

# simulation
status=0
timeout $timeout vvp -n $out/xcheck.vvp > $out/run.log 2>&1 || status=$?
cat $out/run.log
[ $status -ne 124 ] || fail "vvp timed out after $timeout s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -q '^XCHECK PASS' $out/run.log && exit 0
grep -q '^XCHECK FAIL' $out/run.log || fail "the bench gave no verdict"
exit 1
