# Power grid: Metal1 rails, TopMetal1 stripes over the whole core, and Metal5
# straps across the SRAMs' Metal4 supply bars. TopMetal2 is left to the top.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAMs' array supply joins VDD, so the block has a single power net.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
source $::env(FLOORPLAN_GEOMETRY)
set stripe_width 2.2
set stripe_pitch 25.2

# The stripes are shifted so that the keep-out's west edge falls midway between
# a VDD and a VSS stripe. A stripe on that edge would find rails on one side only.
set keepout_x [expr {[lindex $floorplan_keepout 0] - [lindex $floorplan_core 0]}]
set stripe_offset [expr {fmod($keepout_x - $stripe_pitch / 4 - $stripe_width / 2, $stripe_pitch / 2)}]
if {$stripe_offset < 5.0} {
  set stripe_offset [expr {$stripe_offset + $stripe_pitch / 2}]
}

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM straps
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
