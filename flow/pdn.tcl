source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 2_scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1 and met4 straps over the rows. The met5 straps cover the whole core and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps drop onto each SRAM's met4 supply ring.
# The halo keeps the met4 straps and rails off the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
