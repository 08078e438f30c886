# rtu power grid

source flow/common/open.tcl
open_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, M5 straps between the tiles, and a mesh of M6 and M7
# over everything. The M7 straps are the top's supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
  -pitch $strap5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing \
  -pitch $strap6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $strap7_width -spacing $strap7_spacing \
  -pitch $strap7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# Their supply rails run on M4; the M5 straps over them join the rails.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $strap5_width -spacing $strap5_spacing \
  -pitch $strap5_pitch -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles
# A tile's supply pins are its M5 straps; the top's M6 straps cross them.
define_pdn_grid -name tile -macro -cells rtu_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

save_stage
report_stage
