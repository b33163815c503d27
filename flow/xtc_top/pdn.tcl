source $::env(XTC_FLOORPLAN)

# supply nets, the SRAMs' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps over the top's own rows. The straps also carry the current between
# the two TopMetal2 directions and up the inner strips, where 2.2 um straps left 1.9% of drop (run T10).
lassign $::floorplan(supply) strap_width strap_pitch strap_offset split_y
set rail_strap_width 5.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $rail_strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# capture SRAM supply pins run upright on Metal4: cross them with Metal5 and lift to TopMetal1
define_pdn_grid -name capture_sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid capture_sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid capture_sram -layers {Metal4 Metal5}
add_pdn_connect -grid capture_sram -layers {Metal5 TopMetal1}
