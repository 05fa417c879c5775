# ============================================================================
# pdn.tcl : tile power grid ending in M6 supply pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 under every row, M5 straps upright and M6 straps
# across, both at 5.4 um (20 rows). The M6 straps are the tile's supply
# pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/tile/supply_check.tcl

write_db $::env(ODB_OUT)
