#!/usr/bin/env bash
# Four-state reset run of evm_analyzer in Icarus: rtl, netlist <file>, or broken (RTL copy without one reset)
set -u -o pipefail

mode=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "check_reset_x: FAIL $*"
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done

macros=(tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv)
for file in tb/reset_x_tb.sv tests/cases/reset_x/{schedule,tones,eq,report}.hex tb/cells/ICGx1_ASAP7_75t_L.sv "${macros[@]}"; do
  test -f $file || fail "missing $file"
done

# Icarus 13 cannot read the RTL itself (named struct patterns, unpacked array parameters, and variable
# indices into multi-dimensional packed arrays), so yosys elaborates it into a flat netlist of generic
# cells first. Its muxes turn an unknown select into X, which is the gate-level reading, not the
# optimistic one of an RTL if statement.
elaborate() {
  local rtl=$1
  local out=$2
  local sources=($rtl/evm_pkg.sv)
  for file in $rtl/*.sv; do
    test $file = $rtl/evm_pkg.sv || sources+=($file)
  done
  test ${#sources[@]} -gt 1 || fail "no RTL in $rtl"

  local blackboxes=""
  for module in fakeram7_256x256 fakeram_256x128 fakeram7_64x256 ICGx1_ASAP7_75t_L; do
    blackboxes+=" --blackboxed-module $module"
  done

  cat > $out/elaborate.ys <<EOF
read_slang --top evm_analyzer $blackboxes ${sources[*]} ${macros[*]} tb/cells/ICGx1_ASAP7_75t_L.sv
hierarchy -top evm_analyzer
proc
bwmuxmap
flatten
opt_clean
write_verilog -noattr $out/evm_analyzer_elaborated.v
EOF
  timeout 300 yosys -q -l $out/elaborate.log -s $out/elaborate.ys > /dev/null 2>&1 ||
    fail "yosys could not elaborate $rtl, see $out/elaborate.log"
}

# The kit ships RVT models only, so the LVT and SLVT cells of the netlist get renamed copies.
# The UDPs they share are kept once.
cell_models() {
  local out=$1
  local kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local files=($kit/asap7sc7p5t_*_RVT_*.v $kit/empty.v)
  test -f $kit/empty.v -a ${#files[@]} -eq 6 || fail "ASAP7 cell models not found in $kit"
  cat "${files[@]}" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $out/cells_L.v
  cat "${files[@]}" | sed '/^primitive/,/^endprimitive/d' | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $out/cells_SL.v
}

case $mode in
  rtl)
    out=build/xsim/rtl
    rm -rf $out
    mkdir -p $out
    elaborate rtl $out
    design=($out/evm_analyzer_elaborated.v tb/cells/ICGx1_ASAP7_75t_L.sv)
    ;;

  netlist)
    netlist=${2:-}
    test -n "$netlist" || fail "no netlist given"
    test -f $netlist || fail "missing netlist $netlist"
    out=build/xsim/netlist
    rm -rf $out
    mkdir -p $out
    cell_models $out
    design=($netlist $out/cells_L.v $out/cells_SL.v)
    ;;

  broken)
    # valid_register, behind report_valid, loses its reset in a copy
    out=build/xsim/broken
    rm -rf $out
    mkdir -p $out/rtl
    cp rtl/*.sv $out/rtl/
    sed -i '/if (!rst_n) begin/,/end else begin/{/^      valid_register <= 1'"'"'b0;$/d}' $out/rtl/report_readout.sv
    removed=$(diff rtl/report_readout.sv $out/rtl/report_readout.sv | grep -c '^<')
    test "$removed" = 1 || fail "could not remove the reset of valid_register in report_readout.sv ($removed lines changed)"
    elaborate $out/rtl $out
    design=($out/evm_analyzer_elaborated.v tb/cells/ICGx1_ASAP7_75t_L.sv)
    ;;

  *)
    fail "usage: check_reset_x.sh rtl | netlist <file> | broken"
    ;;
esac

# Build and run
timeout 300 iverilog -g2012 -o $out/reset_x.vvp -s reset_x_tb tb/reset_x_tb.sv "${design[@]}" "${macros[@]}" > $out/compile.log 2>&1 ||
  fail "$mode: iverilog could not build the bench, see $out/compile.log"
timeout 600 vvp -n $out/reset_x.vvp > $out/simulation.log 2>&1
status=$?
test $status -eq 0 || fail "$mode: vvp ended with status $status, see $out/simulation.log"

# Summary
grep -E '^XSIM ' $out/simulation.log | grep -vE '^XSIM (PASS|FAIL)' > $out/summary.txt
verdict=$(grep -E '^XSIM (PASS|FAIL)' $out/simulation.log | tail -1)
test -n "$verdict" || fail "$mode: no verdict in $out/simulation.log"
echo "$verdict" >> $out/summary.txt
echo "check_reset_x: $mode"
cat $out/summary.txt
test "$verdict" = "XSIM PASS" || exit 1
