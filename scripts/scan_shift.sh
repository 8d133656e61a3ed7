#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a gate-level netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scan_shift.sh foe_port PORT_NETLIST | scan_shift.sh foe_top TOP_NETLIST PORT_NETLIST"

fail() {
    echo "scan_shift: ERROR $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

design=${1:-${SCAN_DESIGN:-}}
case $design in
    foe_port)
        port_netlist=${2:-${SCAN_PORT_NETLIST:-}}
        netlists=("$port_netlist")
        defines=()
        ;;
    foe_top)
        top_netlist=${2:-${SCAN_TOP_NETLIST:-}}
        port_netlist=${3:-${SCAN_PORT_NETLIST:-}}
        netlists=("$top_netlist" "$port_netlist" "$root/rtl/sim/fakeregfile_64x64.v")
        defines=(-DFOE_TOP)
        ;;
    *)
        fail "$usage"
        ;;
esac

for file in "${netlists[@]}"; do
    [ -n "$file" ] || fail "$usage"
    [ -s "$file" ] || fail "no netlist $file"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
model_files=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
             asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v
             asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
for file in "${model_files[@]}"; do
    [ -s "$models/$file" ] || fail "no cell model $models/$file"
done

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done

work=${SCAN_SHIFT_WORK:-$root/build/scan_shift/$design}
mkdir -p "$work/cells"

# ----------------------------------------------------------------------------
# Cell models for every threshold flavour
# ----------------------------------------------------------------------------

# The kit's models exist only for the R flavour, so each file is renamed to L
# and SL here, with the UDPs kept once. Flop outputs get 10 ps, so that a
# flop clocked a few zero-delay tree buffers later cannot take its
# predecessor's new bit.
awk '/^primitive/ { name = $2; keep = !(name in seen); seen[name] = 1 }
     /^primitive/, /^endprimitive/ { if (keep) print }' \
    "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$work/cells/primitives.v"

cells=("$work/cells/primitives.v")
for flavour in R L SL; do
    for file in "${model_files[@]}"; do
        awk -v flavour=$flavour '
            /^primitive/    { skip = 1 }
            !skip           { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour)
                              sub(/^\tbuf \(QN, int_fwire_IQN\);/, "\tbuf #(0.01) (QN, int_fwire_IQN);")
                              print }
            /^endprimitive/ { skip = 0 }' \
            "$models/$file" > "$work/cells/${flavour}_$file"
        cells+=("$work/cells/${flavour}_$file")
    done
done

# ----------------------------------------------------------------------------
# Scan flop count
# ----------------------------------------------------------------------------

count_scan() {
    grep -cE '^\s*SDFH[A-Za-z0-9_]+\s' "$1" || true
}

# A chain stays within one level, so no chain is longer than the scan flops
# of the larger level, which bounds the wait for its first known bit.
port_flops=$(count_scan "$port_netlist")
[ "$port_flops" -gt 0 ] || fail "$port_netlist holds no SDFH flop"
if [ "$design" = foe_top ]; then
    top_flops=$(count_scan "$top_netlist")
    port_count=$(grep -cE '^\s*foe_port\s' "$top_netlist" || true)
    [ "$port_count" -eq 4 ] || fail "$top_netlist holds $port_count foe_port instances, not 4"
    scan_flops=$((top_flops + port_count * port_flops))
    limit=$(( (top_flops > port_flops ? top_flops : port_flops) + 1 ))
    echo "scan_shift: $top_flops top scan flops, $port_count x $port_flops in partitions"
else
    scan_flops=$port_flops
    limit=$((port_flops + 1))
    echo "scan_shift: $port_flops scan flops"
fi
limit=${SCAN_SHIFT_LIMIT:-$limit}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2005 "${defines[@]}" -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$root/tb/scan_shift_tb.v" "${netlists[@]}" "${cells[@]}" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log" >&2; fail "iverilog failed, see $work/compile.log"; }

status=0
timeout "${SCAN_SHIFT_TIMEOUT:-7200}" vvp -n "$work/scan_shift.vvp" +limit=$limit +scan_flops=$scan_flops \
    > "$work/simulation.log" 2>&1 || status=$?

grep '^scan_shift: ' "$work/simulation.log" | grep -v '^scan_shift: cycle ' || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

chains=$( [ "$design" = foe_top ] && echo 40 || echo 8 )
chain_lines=$(grep -cE '^scan_shift: chain .*(PASS|FAIL)$' "$work/simulation.log" || true)

[ $status -ne 124 ] || fail "simulation timed out, see $work/simulation.log"
[ "$chain_lines" -eq "$chains" ] || fail "$chain_lines of $chains chain lines, see $work/simulation.log"
if grep -qiE '^(error|vvp error|internal error)|segmentation' "$work/simulation.log"; then
    fail "simulator error, see $work/simulation.log"
fi
grep -qE "^scan_shift: $design .* PASS\$" "$work/simulation.log" || fail "$design scan shift failed"
[ $status -eq 0 ] || fail "vvp exited with $status"
