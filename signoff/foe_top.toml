# ============================================================================
# foe_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/foe_top.limits.toml"
design   = "design.json"
patience = 4

# The partition's views: the routed ones, or the placed ones for an early run
# (-D port_views=build/port_flow/views_place).
[vars]
port_views = "build/port_flow/views_final"

[files]
synth = "build/top_flow/results/asap7/foe_top/base/1_2_yosys.v"
odb   = "build/top_flow/results/asap7/foe_top/eco/6_final.odb"
gds   = "build/top_flow/results/asap7/foe_top/eco/6_final.gds"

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
lef  = "$port_views/foe_port.lef"
gds  = "build/port_flow/results/asap7/foe_port/eco/6_final.gds"
lib  = { slow = "$port_views/foe_port_slow.lib", fast = "$port_views/foe_port_fast.lib", typical = "$port_views/foe_port_typical.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_reset_sync.u_sync.stage1_q"]
reason = "asynchronous core reset, taken into clk_core by a two-stage synchronizer and then pipelined (Mistassini-FOE Interface, Section 3.2)"

[[crossing]]
scheme = "reset"
from   = ["rst_mac_n"]
to     = ["u_mac_reset.u_sync.stage1_q"]
reason = "asynchronous MAC reset, taken into clk_mac by a two-stage synchronizer (Mistassini-FOE Interface, Section 3.2)"

[[crossing]]
scheme = "reset"
from   = ["u_flush.core_stop_q", "u_flush.mac_stop_q", "u_mac_reset.reset_q"]
reason = "a reset of one domain is seen by the other as a stop flag through a two-stage synchronizer, which empties both crossing FIFOs (Mistassini-FOE Interface, Section 3.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.publish_gray_q", "u_rx_fifo.read_gray_q", "u_tx_fifo.publish_gray_q", "u_tx_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.memory_q", "u_rx_fifo.memory_q"]
reason = "FIFO words are read only at entries that the synchronized Gray write pointer has published, one cycle after they were written"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "foe_accumulate"
text   = ["wire [15:0] clipped = overflow ?"]
reason = "no tap reaches the clip: a despread product is at most 64 in magnitude, so a rotated sum is at most 6.011 w[k] + 0.59 and the window adds to 4,096, which keeps every accumulator within 24,640 against 32,767 (Mistassini-FOE Interface, Sections 9.2 and 9.3)"

[[coverage.exclude]]
module = "foe_twiddle_table"
text   = ["default: cosine_of = 10'd0;"]
reason = "at N = 32 the phase is 5 bits and the sine index is reduced below 32, so every index has its own case item"
