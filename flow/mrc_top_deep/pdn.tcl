# mrc_top_deep power grid

source flow/lib/common.tcl
source flow/mrc_top_deep/setup.tcl

load_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps in the spine, TopMetal2
# straps over the whole die as the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap_width -pitch $spine_strap_pitch -offset $spine_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $die_strap_width -pitch $die_strap_pitch -offset $die_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 pins join the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the banks' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_pdn
