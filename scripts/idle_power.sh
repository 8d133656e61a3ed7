#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : workload windows simulated, then idle power ratio
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${POWER_WORK:-build/power}
jobs=${POWER_JOBS:-1}
top_results=build/top_flow/results/asap7/foe_top/eco
port_results=build/port_flow/results/asap7/foe_port/eco

# Messages go to stderr, so that a failure inside a command substitution
# is still seen.
fail() {
    echo "idle_power: FAIL, $*" >&2
    exit 1
}

# A database before the final stage gives its netlist through openroad.
mkdir -p "$work"
for level in top port; do
    database=POWER_${level^^}_DB
    if [ -n "${!database:-}" ]; then
        [ -f "${!database}" ] || fail "missing ${!database}"
        printf 'read_db %s\nwrite_verilog %s\n' "${!database}" "$work/${level}_netlist.v" > "$work/${level}_netlist.tcl"
        openroad -no_init -no_splash -threads 1 -exit "$work/${level}_netlist.tcl" > "$work/${level}_netlist.log" 2>&1 \
            || fail "no netlist from ${!database}, see $work/${level}_netlist.log"
        export POWER_${level^^}_NETLIST=$work/${level}_netlist.v
    fi
done

export POWER_TOP_NETLIST=${POWER_TOP_NETLIST:-$top_results/6_final.v}
export POWER_PORT_NETLIST=${POWER_PORT_NETLIST:-$port_results/6_final.v}
export POWER_TOP_SPEF=${POWER_TOP_SPEF-$top_results/6_final.spef}
export POWER_PORT_SPEF=${POWER_PORT_SPEF-$port_results/6_final.spef}

# An empty parasitics setting means none, for netlists before routing.
[ -n "$POWER_TOP_SPEF" ] || unset POWER_TOP_SPEF
[ -n "$POWER_PORT_SPEF" ] || unset POWER_PORT_SPEF

for tool in verilator sta awk; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$POWER_TOP_NETLIST" "$POWER_PORT_NETLIST" ${POWER_TOP_SPEF:-} ${POWER_PORT_SPEF:-}; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

sources=(rtl/sim/fakeregfile_64x64.v rtl/*.v tb/foe_tb.sv tb/foe_power_top.sv)
bench=$work/sim/obj/power_bench
mkdir -p "$work/sim"
if [ ! -x "$bench" ] || [ -n "$(find "${sources[@]}" rtl/*.vh tb/*.svh -newer "$bench" 2> /dev/null)" ]; then
    verilator --binary --timing --trace-vcd --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -O1 -j "$jobs" \
        --Mdir "$work/sim/obj" --top-module foe_power_top -o power_bench \
        -Irtl -Itb "${sources[@]}" > "$work/sim/build.log" 2>&1 \
        || fail "bench build, see $work/sim/build.log"
fi

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

period=+period_ns=0.888
"$bench" +test=workload $period > "$work/sim/workload.log" 2>&1 || fail "workload run crashed, see $work/sim/workload.log"
[ "$(tail -n 20 "$work/sim/workload.log" | grep -c '^BENCH PASS$')" = 1 ] || fail "workload run did not pass, see $work/sim/workload.log"

figure() {
    local value
    value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/sim/workload.log")
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "workload run printed no figure $1"
    echo "$value"
}
full_from=$(figure full_from_ns)
full_to=$(figure full_to_ns)
idle_from=$(figure idle_from_ns)
idle_to=$(figure idle_to_ns)
echo "idle_power: full load $full_from to $full_to ns, idle $idle_from to $idle_to ns"

for window in full idle; do
    from=${window}_from
    to=${window}_to
    "$bench" +test=workload $period +power_vcd="$work/sim/$window.vcd" \
        +power_from_ns=${!from} +power_to_ns=${!to} > "$work/sim/$window.log" 2>&1 \
        || fail "$window window run crashed, see $work/sim/$window.log"
    grep -q "^POWER window" "$work/sim/$window.log" || fail "$window window was not dumped, see $work/sim/$window.log"
done

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

export POWER_FULL_VCD=$work/sim/full.vcd
export POWER_IDLE_VCD=$work/sim/idle.vcd
export POWER_WORK=$work
set +e
sta -no_init -exit scripts/idle_power.tcl > "$work/power.log" 2>&1
status=$?
set -e
grep -v '^Warning 1212' "$work/power.log" || true
rm -f "$work/full.vcd" "$work/idle.vcd"
[ "$status" = 0 ] || [ "$(tail -n 1 "$work/power.log" | grep -c '^idle_power: FAIL')" = 1 ] || echo "idle_power: FAIL, sta stopped with status $status"
exit "$status"
