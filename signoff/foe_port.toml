# ============================================================================
# foe_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/foe_port.limits.toml"
design  = "designs/foe_port.json"

[files]
synth = "build/port_flow/results/asap7/foe_port/base/1_2_yosys.v"
odb   = "build/port_flow/results/asap7/foe_port/base/6_final.odb"
gds   = "build/port_flow/results/asap7/foe_port/base/6_final.gds"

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
