#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset simulation of moira_sve in Icarus
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

rtl_dir=${1:-rtl}
out_dir=${2:-build/xcheck}
time_limit=${XCHECK_TIMEOUT:-900}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# SOURCE_ROOT names another tree of rtl, tb and tests, such as the patched
# copy of an ECO, which is then read in place of the project's own. A
# relative RTL folder is taken inside it.
if [ -n "${SOURCE_ROOT:-}" ]; then
  out_dir=$(realpath -m "$out_dir")
  cd "$SOURCE_ROOT" || fail "cannot enter SOURCE_ROOT $SOURCE_ROOT"
fi

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp      > /dev/null || fail "vvp not found"
command -v timeout  > /dev/null || fail "timeout not found"
echo "XCHECK tool: $(iverilog -V 2>&1 | head -n 1)"

shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
model_files=(tb/models/*.sv)
shopt -u nullglob

[ ${#rtl_files[@]} -gt 0 ]   || fail "no RTL files in $rtl_dir"
[ ${#model_files[@]} -gt 0 ] || fail "no SRAM models in tb/models"
[ -f tests/xcheck/xcheck_tb.sv ] || fail "tests/xcheck/xcheck_tb.sv missing"
[ -f tests/xcheck/icg_model.sv ] || fail "tests/xcheck/icg_model.sv missing"

mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -f "$out_dir/xcheck.vvp" "$out_dir/compile.log" "$out_dir/xcheck.log"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# The bench goes first so that its timescale applies to every later file
timeout "$time_limit" iverilog -g2012 -s xcheck_tb -o "$out_dir/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv \
  tests/xcheck/icg_model.sv \
  "${model_files[@]}" \
  "${rtl_files[@]}" \
  > "$out_dir/compile.log" 2>&1
status=$?

if [ $status -eq 124 ]; then
  fail "compile timed out after ${time_limit} s"
fi

if [ $status -ne 0 ] || [ ! -s "$out_dir/xcheck.vvp" ]; then
  grep -v "sorry: constant selects in always_\* processes" "$out_dir/compile.log"
  fail "compile error, exit $status ($out_dir/compile.log)"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

timeout "$time_limit" vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1
status=$?
cat "$out_dir/xcheck.log"

if [ $status -eq 124 ]; then
  fail "simulation timed out after ${time_limit} s"
fi

[ $status -eq 0 ] || fail "simulation exit $status ($out_dir/xcheck.log)"

if grep -q "^XCHECK FAIL" "$out_dir/xcheck.log"; then
  exit 1
fi

grep -q "^XCHECK PASS" "$out_dir/xcheck.log" || fail "no PASS line in $out_dir/xcheck.log"

exit 0
