#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Gate-level scan shift simulation of the stitched block
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

run_dir=${RUN:-build/moira_sve}
out_dir=${1:-$run_dir/scan_shift}
layout=${LAYOUT:-$run_dir/5_1_stitched.odb}
chain_map=${SCAN_CHAINS:-$run_dir/scan_chains.txt}
time_limit=${SCAN_TIMEOUT:-600}
scan_ports=8

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# SOURCE_ROOT names another tree of tb and tests, such as the patched copy
# of an ECO, which is then read in place of the project's own
if [ -n "${SOURCE_ROOT:-}" ]; then
  out_dir=$(realpath -m "$out_dir")
  layout=$(realpath -m "$layout")
  chain_map=$(realpath -m "$chain_map")
  cd "$SOURCE_ROOT" || fail "cannot enter SOURCE_ROOT $SOURCE_ROOT"
fi

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout awk sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
echo "SCAN tool: $(iverilog -V 2>&1 | head -n 1)"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
  "$kit_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit_dir/empty.v"
)
macro_models=(
  tb/models/fakeram7_256x256.sv
  tb/models/fakeram_256x128.sv
  tb/models/fakeram_256x64.sv
)
bench=(
  tests/scan/scan_shift_tb.sv
  tests/scan/scan_flops.v
)
for file in "$layout" "$chain_map" "${kit_models[@]}" "${macro_models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -f "$out_dir"/netlist.v "$out_dir"/sim_netlist.v "$out_dir"/chains*.svh \
      "$out_dir"/scan_shift.vvp "$out_dir"/*.log

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case "$layout" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    echo "read_db $layout
write_verilog $out_dir/netlist.v" > "$out_dir/write_netlist.tcl"
    timeout "$time_limit" openroad -no_init -no_splash -exit -threads 1 "$out_dir/write_netlist.tcl" \
      > "$out_dir/netlist.log" 2>&1 || fail "netlist not written from $layout, see $out_dir/netlist.log"
    ;;
  *.v)
    cp "$layout" "$out_dir/netlist.v" || fail "cannot copy $layout"
    ;;
  *)
    fail "$layout is neither a database nor a netlist"
    ;;
esac
[ -s "$out_dir/netlist.v" ] || fail "empty netlist from $layout"

# The kit has models of its RVT cells only, and the flavours differ in
# timing alone. Scan flops take the delayed wrapper of scan_flops.v.
sed -E -e 's/\bSDFH(x[1-4])_ASAP7_75t_(L|R|SL)\b/SDFH\1_delayed/g' \
       -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
       "$out_dir/netlist.v" > "$out_dir/sim_netlist.v" || fail "cannot map the netlist cells"

# ----------------------------------------------------------------------------
# Chain map to bench include
# ----------------------------------------------------------------------------

# A map line is: chain, position from scan_in, clock, inverted, flop. The
# netlist writer drops the escapes inside instance names.
awk -v ports="$scan_ports" '
  /^#/ || NF == 0 { next }
  NF != 5 { print "map line " NR " has " NF " fields"; bad = 1; exit }
  {
    chain = $1; position = $2
    if (position != length_of[chain] + 1) {
      print "chain " chain " position " position " out of order at line " NR; bad = 1; exit
    }
    length_of[chain] = position
    inverted[chain]  = $4
    clock[chain]     = $3
    name = $5
    gsub(/\\/, "", name)
    printf "    check_flop(%d, %d, 1'\''b%d, dut.\\%s .QN, \"%s\");\n", chain, position, $4, name, name > probes
    flops++
    if (chain + 1 > chains) chains = chain + 1
  }
  END {
    if (bad) exit 1
    if (chains != ports) { print "map holds " chains " chains, the block has " ports " scan ports"; exit 1 }
    longest = 0
    for (c = 0; c < chains; c++) {
      if (!(c in length_of)) { print "chain " c " missing from the map"; exit 1 }
      if (length_of[c] > longest) longest = length_of[c]
    }
    printf "localparam int CHAINS  = %d;\n", chains                          > out
    printf "localparam int LONGEST = %d;\n", longest                         > out
    printf "localparam int FLOPS   = %d;\n\n", flops                         > out
    printf "int    chain_length [CHAINS];\n"                                  > out
    printf "logic  out_inverted [CHAINS];\n"                                  > out
    printf "string chain_clock  [CHAINS];\n\n"                                > out
    printf "task automatic load_chains;\n"                                    > out
    for (c = 0; c < chains; c++) {
      printf "    chain_length[%d] = %d;\n", c, length_of[c]                 > out
      printf "    out_inverted[%d] = 1'\''b%d;\n", c, inverted[c]            > out
      printf "    chain_clock[%d]  = \"%s\";\n", c, clock[c]                 > out
    }
    printf "endtask\n"                                                        > out
  }
' out="$out_dir/chains_head.svh" probes="$out_dir/chains_probes.svh" "$chain_map" > "$out_dir/map.log" 2>&1
[ $? -eq 0 ] && [ -s "$out_dir/chains_head.svh" ] || fail "chain map $chain_map unusable: $(cat "$out_dir/map.log")"
{
  cat "$out_dir/chains_head.svh"
  echo
  echo "task automatic check_flops;"
  cat "$out_dir/chains_probes.svh"
  echo "endtask"
} > "$out_dir/chains.svh"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

timeout "$time_limit" iverilog -g2012 -s scan_shift_tb -I "$out_dir" -o "$out_dir/scan_shift.vvp" \
  "${bench[@]}" "${macro_models[@]}" "${kit_models[@]}" "$out_dir/sim_netlist.v" \
  > "$out_dir/compile.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "compile timed out after $time_limit s"
[ $status -eq 0 ] && [ -s "$out_dir/scan_shift.vvp" ] || {
  grep -v "sorry: ifnone" "$out_dir/compile.log" | tail -20
  fail "compile failed, see $out_dir/compile.log"
}

timeout "$time_limit" vvp -n "$out_dir/scan_shift.vvp" > "$out_dir/scan_shift.log" 2>&1
status=$?
grep "^SCAN" "$out_dir/scan_shift.log"
[ $status -ne 124 ] || fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out_dir/scan_shift.log"

grep -q "^SCAN FAIL\|^SCAN SHIFT FAIL" "$out_dir/scan_shift.log" && fail "see $out_dir/scan_shift.log"
[ "$(grep "^SCAN" "$out_dir/scan_shift.log" | tail -n 1 | cut -d: -f1)" = "SCAN SHIFT PASS" ] ||
  fail "no pass line in $out_dir/scan_shift.log"
exit 0
