# ------------------------------------------------------------------
# pdn.tcl: slice power grid up to M6
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/slice/settings.tcl
set build_dir $::env(SLICE_DIR)

read_views SS 0
read_db $build_dir/2_floorplan.odb
bar_cells
read_sdc $::env(SLICE_SDC)

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# M6 straps are the block's supply pins. The top's M7 straps cross
# them and land their via stacks on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. The M5 straps of
# the core grid pass over them and take a via at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
