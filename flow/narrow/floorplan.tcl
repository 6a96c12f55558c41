source $::env(PROJECT_ROOT)/flow/setup.tcl

read_verilog $build/1_synth.v
link_design gsic
read_constraints $::env(PROJECT_ROOT)/constraints/gsic_func.sdc
check_constraints

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# base outline, macros and pins
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_BUILD_DIR)/2_floorplan.odb
set base [[$base_db getChip] getBlock]
set base_die [$base getDieArea]
set base_core [$base getCoreArea]
set macro_area 0
foreach inst [$base getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  }
}

# The north edge moves south by whole rows holding a tenth of the base's free area.
set row_height [[[lindex [$base getRows] 0] getSite] getHeight]
set core_width [$base_core dx]
set free_area [expr {double([$base_core dx]) * [$base_core dy] - $macro_area}]
set strip [expr {int(ceil(0.1 * $free_area / $core_width / $row_height)) * $row_height}]
utl::report [format "narrow: strip of %.2f um (%d rows) off the north edge, %.0f um2 of the base's %.0f um2 free" \
  [ord::dbu_to_microns $strip] [expr {$strip / $row_height}] \
  [expr {[ord::dbu_to_microns $strip] * [ord::dbu_to_microns $core_width]}] [expr {$free_area / 1e6}]]

initialize_floorplan -site unithd \
  -die_area [lmap value [list [$base_die xMin] [$base_die yMin] [$base_die xMax] [expr {[$base_die yMax] - $strip}]] \
    {ord::dbu_to_microns $value}] \
  -core_area [lmap value [list [$base_core xMin] [$base_core yMin] [$base_core xMax] [expr {[$base_core yMax] - $strip}]] \
    {ord::dbu_to_microns $value}]
source $platform/make_tracks.tcl
set block [ord::get_db_block]

# Macros keep their x and orientation. The top row moves down with the edge.
set middle [expr {([$base_core yMin] + [$base_core yMax]) / 2}]
set halo 5.0
set placed_macros {}
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} {
    continue
  }
  lassign [$base_inst getLocation] x y
  if {[[$base_inst getBBox] yMin] > $middle} {
    set y [expr {$y - $strip}]
  }
  place_macro -macro_name [$base_inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation [$base_inst getOrient]
  set inst [$block findInst [$base_inst getName]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$inst getName] is not fixed"
  }
  lappend placed_macros $inst
}
if {[llength $placed_macros] != 6} {
  error "expected six macros in the base, found [llength $placed_macros]"
}
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst $placed_macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo
source $::env(PROJECT_ROOT)/flow/tap.tcl

# Pins are copied shape by shape. West, east and south pins keep the base's boxes exactly,
# and north pins move down with the edge.
set tech [ord::get_db_tech]
set pins 0
foreach base_bterm [$base getBTerms] {
  set bterm [$block findBTerm [$base_bterm getName]]
  if {$bterm eq "NULL"} {
    error "pin [$base_bterm getName] of the base is not in the netlist"
  }
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      set shift [expr {[$box yMax] == [$base_die yMax] ? $strip : 0}]
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]
    }
    $bpin setPlacementStatus [$base_bpin getPlacementStatus]
    incr pins
  }
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place in the base"
  }
}
utl::report "narrow: $pins pins copied from the base"

write_db $build/2_floorplan.odb
