source flow/settings.tcl
set out $build_dir/pdn
file mkdir $out

read_db $build_dir/floorplan/floorplan.odb

# supplies, named as the macros name them
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: rails, vertical met4 straps, horizontal met5 straps that are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $strap_met4 width] \
  -pitch [dict get $strap_met4 pitch] -offset [dict get $strap_met4 offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $strap_met5 width] \
  -pitch [dict get $strap_met5 pitch] -offset [dict get $strap_met5 offset]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The macros' vccd1 and vssd1 bars run north-south on met4 along their short edges, so the
# met5 straps that cross them take vias down to them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -orient {R0 MX}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $out/pdn.odb
