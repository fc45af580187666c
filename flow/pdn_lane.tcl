# ===========================================================================
# pdn_lane.tcl : power grid of the byte lane
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid lane_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
