# ============================================================================
# foe_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/foe_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/top_flow/results/asap7/foe_top/base/1_2_yosys.v"
odb   = "build/top_flow/results/asap7/foe_top/base/6_final.odb"
gds   = "build/top_flow/results/asap7/foe_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/foe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/foe_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The specification gives the test ports no functional budget. They are held
# to 40% of their chains' clock period in func, as in shift.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "foe_port"
lef  = "build/port_flow/results/asap7/foe_port/base/foe_port.lef"
gds  = "build/port_flow/results/asap7/foe_port/base/6_final.gds"
lib  = { slow = "build/port_flow/results/asap7/foe_port/base/foe_port_slow.lib", fast = "build/port_flow/results/asap7/foe_port/base/foe_port_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"
