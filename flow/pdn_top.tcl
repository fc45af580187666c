# ===========================================================================
# pdn_top.tcl : power grid of the top
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cells and mesh
# ---------------------------------------------------------------------------

# Rails and M5/M6 straps as in the lane, then M7 to reach the lanes' M6
# pins and an M8/M9 mesh fed from the bumps.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top_grid -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top_grid -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid top_grid -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 stand
# closer than the cut spacing rules allow, so the cut pitch is set here.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ---------------------------------------------------------------------------
# Lanes and memories
# ---------------------------------------------------------------------------

define_pdn_grid -name lane_grid -macro -cells pmr_lane -voltage_domains CORE \
  -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -name ram_grid -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ram_grid -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
