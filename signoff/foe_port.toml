# ============================================================================
# foe_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/foe_port.limits.toml"
design  = "designs/foe_port.json"

[files]
synth = "build/port_flow/results/asap7/foe_port/base/1_2_yosys.v"
odb   = "build/port_flow/results/asap7/foe_port/eco/6_final.odb"
gds   = "build/port_flow/results/asap7/foe_port/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# Power and IR drop are read over the workload's full-load window, in which
# every port acquires, since the whole run also averages its idle gaps.
[power]
from_ns = "full_from_ns"
to_ns   = "full_to_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/foe_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/foe_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's budgets in the timing section of the specification:
# the tap keeps 578 ps, plus the slow corner's gap between 595 ps and the
# mean arrival, plus 30 ps for the top's port buffer and strip wiring, which
# take at least 9 ps at FF. The load word keeps 578 ps plus the same 30 ps.
[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.009, 0.638]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["load_*"]
modes     = ["func"]
output_ns = [0.0, 0.608]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# North ports are registered on both sides, half a period each.
[[timing.port]]
name      = ["rst", "ctl_*", "ld_in_*", "test_mode", "scan_en", "scan_in*", "acc_*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Tester budget of 4.0 ns plus 0.5 ns of the top's wiring. The tap passes
# the top's port buffer and strip wire in shift as well.
[[timing.port]]
name      = ["tap_*"]
modes     = ["shift"]
input_ns  = [0.009, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros of the rest of the top, for the top's bench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no clock gate, clock multiplexer or reset bypass, so nothing in it reads test_mode; the port stays with the scan ports that the plan gives both levels"
