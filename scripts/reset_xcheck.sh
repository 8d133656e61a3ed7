#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset simulation of the RTL
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "reset_x: ERROR $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

rtl=${1:-${RESET_RTL:-$root/rtl}}
[ -s "$rtl/foe_top.v" ] || fail "no foe_top.v in $rtl"
[ -s "$rtl/foe_params.vh" ] || fail "no foe_params.vh in $rtl"
sources=("$rtl"/*.v)

bank_model=$root/rtl/sim/fakeregfile_64x64.v
[ -s "$bank_model" ] || fail "no bank model $bank_model"

# The clock mux and gate wrappers use the kit's own INVx2, AO22x2 and ICGx2.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=("$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
       "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
       "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${cells[@]}"; do
    [ -s "$file" ] || fail "no cell model $file"
done

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done

work=${RESET_XCHECK_WORK:-$root/build/reset_xcheck}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# Icarus can't read concurrent assertions, so they are left to the
# sign-off bench.
iverilog -g2012 -gno-assertions -I "$rtl" -s reset_x_tb -o "$work/reset_x.vvp" \
    "$root/tb/reset_x_tb.v" "${sources[@]}" "$bank_model" "${cells[@]}" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log" >&2; fail "iverilog failed, see $work/compile.log"; }

status=0
timeout "${RESET_XCHECK_TIMEOUT:-1800}" vvp -n "$work/reset_x.vvp" > "$work/simulation.log" 2>&1 || status=$?

grep '^reset_x: ' "$work/simulation.log" || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ $status -ne 124 ] || fail "simulation timed out, see $work/simulation.log"
if grep -qiE '^(error|vvp error|internal error)|segmentation' "$work/simulation.log"; then
    fail "simulator error, see $work/simulation.log"
fi
grep -q '^reset_x: PASS$' "$work/simulation.log" || fail "unknown outputs or incomplete traffic, see $work/simulation.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
