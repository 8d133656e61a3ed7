#!/usr/bin/env python3
# ============================================================================
# top_cells_by_unit.py : top's synthesized cells split by unit
# ============================================================================

import collections
import re
import sys

UNITS = [
    ("Scan lanes and lane arbiter",         ["u_acquire.u_lane0", "u_acquire.u_lane1", "u_acquire.u_lane_arbiter"]),
    ("Refine, power",                       ["u_acquire.u_refine.u_power"]),
    ("Refine, CORDIC",                      ["u_acquire.u_refine.u_cordic"]),
    ("Refine, extrapolation",               ["u_acquire.u_refine.u_extrapolate"]),
    ("Refine, interpolation and logarithm", ["u_acquire.u_refine.u_interpolate", "u_acquire.u_refine.u_log"]),
    ("Refine, sequencing and held words",   ["u_acquire.u_refine"]),
    ("Accumulators",                        ["u_acquire.u_accumulate_p%d" % port for port in range(4)]),
    ("Capture arbiter and load word issue", ["u_acquire.u_capture_arbiter", "u_acquire.u_issue"]),
    ("Sequencer, burst queues and gate enables",
                                            ["u_sequencer", "u_gate_acc"] + ["u_gate_p%d" % port for port in range(4)]),
    ("Burst timer",                         ["u_timer"]),
    ("Clock domain crossing FIFOs",         ["u_rx_fifo", "u_tx_fifo"]),
    ("MAC receive and parser",              ["u_mac_rx", "u_parser"]),
    ("Configuration registers",             ["u_registers"]),
    ("Record builder and MAC transmit",     ["u_records", "u_mac_tx"]),
    ("Resets and clock multiplexers",       ["u_core_reset", "u_mac_reset", "u_flush", "u_clk_mux_core", "u_clk_mux_mac"]),
    ("Logic ahead of partition pins and outputs", ["port"] + ["u_port%d" % port for port in range(4)]),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
ANONYMOUS   = re.compile(r"^_\d+_$")


def fail(message):
    print("top_cells_by_unit: FAIL " + message)
    sys.exit(1)


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_acquire" and len(parts) > 3 and parts[1] == "u_refine" and parts[2].startswith("u_"):
        return "u_acquire.u_refine." + parts[2]
    if parts[0] == "u_acquire" and len(parts) > 2:
        return "u_acquire." + parts[1]
    return parts[0]


if len(sys.argv) != 2:
    fail("usage: top_cells_by_unit.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))
if "\nmodule foe_top" not in text:
    fail("no module foe_top in " + sys.argv[1])
body = text[text.index("\nmodule foe_top"):]

# Instances and their connections
instance_re = re.compile(r"^  ([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeregfile_64x64|foe_port) (\\\S+|[A-Za-z0-9_$]+) +\((.*?)\n  \);",
                         re.S | re.M)
pin_re = re.compile(r"\.([A-Za-z0-9_]+)\((.*?)\)\s*(?:,|$)", re.S)
cells = []
for match in instance_re.finditer(body):
    master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    cells.append((master, name, [(pin, net.strip()) for pin, net in pin_re.findall(pins)]))
if not any("ASAP7" in master for master, _, _ in cells):
    fail("no standard cells read from " + sys.argv[1])

# Loads of every net
loads = collections.defaultdict(list)
for index, (master, name, connections) in enumerate(cells):
    standard = "ASAP7" in master
    for pin, net in connections:
        if not net or net.startswith("{"):
            for bit in re.findall(r"\\?[^\s,{}]+(?: \[\d+\]|\[\d+\])?", net.strip("{}")):
                loads[bit.strip()].append(index)
        elif not (standard and pin in OUTPUT_PINS):
            loads[net].append(index)

# Units that an unnamed cell drives, through other unnamed cells
reached = {}
sys.setrecursionlimit(100000)


def reach(index):
    if index in reached:
        return reached[index]
    reached[index] = frozenset()
    master, name, connections = cells[index]
    found = set()
    for pin, net in connections:
        if pin not in OUTPUT_PINS:
            continue
        if not loads.get(net):
            found.add("port")
        for load in loads.get(net, []):
            load_name = cells[load][1]
            found |= reach(load) if ANONYMOUS.match(load_name) else {unit_of(load_name)}
    reached[index] = frozenset(found)
    return reached[index]


# Count, shared equally where a cell drives several units
count     = collections.Counter()
registers = collections.Counter()
for index, (master, name, connections) in enumerate(cells):
    if "ASAP7" not in master:
        continue
    if ANONYMOUS.match(name):
        units = reach(index) or {"port"}
        for unit in units:
            count[unit] += 1 / len(units)
    else:
        count[unit_of(name)] += 1
    if master.startswith("DFF") or master.startswith("SDF"):
        registers[unit_of(name)] += 1

listed = {unit for _, units in UNITS for unit in units}
if set(count) - listed:
    fail("cells of units not in the table: " + ", ".join(sorted(set(count) - listed)))

raw    = [sum(count[unit] for unit in units) for _, units in UNITS]
counts = [int(value) for value in raw]
for index in sorted(range(len(raw)), key=lambda index: counts[index] - raw[index])[:round(sum(raw)) - sum(counts)]:
    counts[index] += 1

for (label, units), cell_count in zip(UNITS, counts):
    print(f"{label:42s} {cell_count:7d} {sum(registers[unit] for unit in units):7d}")
print(f"{'Total':42s} {sum(counts):7d} {sum(registers.values()):7d}")
