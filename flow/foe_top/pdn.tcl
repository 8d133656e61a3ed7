# ============================================================================
# pdn.tcl : top grid on M1 to M7 joining partitions and banks
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M7 straps are the top's supply pins. Over a partition they carry its whole
# current, about 25 mA at full load (17 mW, estimated from the placed
# partition with its clock tree still to come), down through some 670 V6 cuts
# a net onto its M6 straps, where the cuts drop about 0.3 mV. That current
# counts against the top's 1.5% share of the IR drop together with the top's
# own cells.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M6 offset puts one pair of straps inside the port buffer strip, whose M5
# straps end under the partitions and would otherwise reach M7 through nothing.
# With M7 at 10.8 um the column between each port's two banks dropped 1.96%
# on VDD and 2.10% on VSS at full load. With M7 at 5.4 um and the column
# straps of pdn_columns.tcl it read 1.01% and 1.03% on a rebuilt copy. M5
# stays at 5.4 um over the logic, because stacks at 2.7 um there left the
# ECO's route with 5,708 violations in the north band (t14-eco).
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts need 45 nm of space under the DRC deck, and pdngen's own arrays
# leave 34 nm between them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Partitions
# ============================================================================

define_pdn_grid -name partitions -macro -cells foe_port -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Banks
# ============================================================================

# The banks' M4 rails join M5 straps. Two pairs of the core grid cross each
# 8.36 um bank, and a bank drew 1.64% on VSS through its rails (t4), so three
# pairs at a 2.7 um pitch of the banks' own cross them instead (1.00% in
# t4-eco-3).
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
