#!/bin/bash
# usage: scripts/xcheck_reset.sh [PATCH]
# PATCH is applied to a copy of rtl/ first, so that a broken reset can be shown to fail
set -u -o pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${WORK:-build/checks/xcheck}
patch_file=${1:-}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

# sources
rm -rf "$WORK"
mkdir -p "$WORK"
cp -r rtl "$WORK/rtl" || fail "xcheck cannot copy rtl"
if [ -n "$patch_file" ]; then
  patch -d "$WORK" -p1 < "$patch_file" || fail "xcheck cannot apply $patch_file"
fi
[ -f "$cell_models" ] || fail "xcheck cannot find $cell_models"

# four-state run
# Icarus cannot model the kit's ifnone edge paths and warns about them; the cells' function is unaffected
iverilog -g2012 -o "$WORK/xcheck.vvp" -s xcheck_tb tests/cases/xcheck_tb.sv "$WORK"/rtl/*.sv "$WORK"/rtl/sim/*.sv \
  "$cell_models" > "$WORK/compile.log" 2>&1 || fail "xcheck compile failed, see $WORK/compile.log"
timeout 300 vvp -n "$WORK/xcheck.vvp" > "$WORK/run.log" 2>&1
status=$?

# figures
grep -E '^(unknown |xcheck_)' "$WORK/run.log"
[ $status -eq 0 ] || fail "xcheck simulation exited with $status"
for figure in samples unknowns apb_transfers command_beats last_beats credits; do
  grep -q "^xcheck_$figure [0-9]" "$WORK/run.log" || fail "xcheck_$figure missing from $WORK/run.log"
done
grep -q '^XCHECK PASS$' "$WORK/run.log" || fail "xcheck found unknown outputs or an incomplete run"
echo PASS
