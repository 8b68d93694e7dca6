# Power grid
source flow/common.tcl

read_stage $out/2_floorplan.odb slow

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under vertical TopMetal1 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macros
# Upright macros have vertical Metal4 supply stripes. Horizontal Metal5 straps cross
# them and are tied up to the TopMetal1 straps.
define_pdn_grid -name macro_upright -macro -cells $sram_masters -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_stripe -grid macro_upright -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# On u_ibuf and u_plane the stripes run east to west, parallel to Metal5, so they are
# joined straight to the TopMetal1 straps that cross them through Via4 and TopVia1 on
# Metal5 pads.
define_pdn_grid -name macro_turned -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_pdn.$net.rpt
}

write_db $out/3_pdn.odb
