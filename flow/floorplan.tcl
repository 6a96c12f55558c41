source $::env(PROJECT_ROOT)/flow/setup.tcl

read_verilog $build/1_synth.v
link_design gsic
read_constraints $::env(PROJECT_ROOT)/constraints/gsic_func.sdc
check_constraints

# supplies, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Standard-cell area expected in the final layout, taps included (um2), for 43% utilization.
# Run 13's final database (make measure) held 837,218 um2, of which 39,340 um2 were 15,721 antenna
# diodes. The repair stage since buffers long nets (trial 14w: +1,915 um2) and drives each SRAM
# input (338 buf_4, 2,537 um2); with both, trial 14d2 needed 5,420 diodes (13,563 um2) at global route.
set run13_cell_area 837218.0
set run13_diode_area 39340.0
set cell_area [expr {$run13_cell_area - $run13_diode_area + 1915.0 + 338 * 7.5072 + 5420 * 2.5024}]
set utilization 0.43
utl::report [format "floorplan: %.0f um2 of cells expected at %.0f%%" $cell_area [expr {100 * $utilization}]]

# macro row
set corr_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set res_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set corr_width [ord::dbu_to_microns [$corr_master getWidth]]
set corr_height [ord::dbu_to_microns [$corr_master getHeight]]
set res_width [ord::dbu_to_microns [$res_master getWidth]]
set res_height [ord::dbu_to_microns [$res_master getHeight]]
set strip 35.0
set halo 5.0

set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

set macro_area [expr {4 * $corr_width * $corr_height + 2 * $res_width * $res_height}]
set free_area [expr {$cell_area / $utilization}]
# The outline keeps the specified aspect of 1.5 to 1, so the core is wider than the macro row
# and the spare width is shared out between the four vertical gaps.
set aspect 1.5
set core_width [expr {ceil(sqrt(($macro_area + $free_area) * $aspect) / $site_width) * $site_width}]
set gap [expr {floor(($core_width - 2 * $corr_width - $res_width) / 4.0)}]
if {$gap < 40.0} {
  error "macro row leaves gaps of only $gap um"
}
set core_height [expr {ceil(($macro_area + $free_area) / $core_width / $row_height) * $row_height}]
set channel [expr {$core_height - 2 * $strip - 2 * $corr_height}]
utl::report [format "floorplan: core %.2f x %.2f um, aspect %.3f, gap %.1f um, channel %.1f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $gap $channel]

initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# Banks are found by master and by their place in the hierarchy: correlation banks by g_bank index,
# residual banks as I then Q.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![regexp $pattern $name -> key]} {
      error "macro $name of $master does not match $pattern"
    }
    lappend found [list $key $inst]
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}
set corr [find_macros sky130_sram_2kbyte_1rw1r_32x512_8 {corr_buf.*g_bank\\?\[(\d)\\?\]}]
set res [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 {res_buf.*u_bank_([iq])}]
if {[llength $corr] != 4 || [llength $res] != 2} {
  error "expected four correlation and two residual banks, found [llength $corr] and [llength $res]"
}

# The bottom row is placed R0 and the top row MX, so that both rows' read ports face the channel.
set bottom_row [list [lindex $corr 0] [lindex $res 0] [lindex $corr 1]]
set top_row [list [lindex $corr 2] [lindex $res 1] [lindex $corr 3]]
set bottom_y [expr {$margin_y + $strip}]
set top_edge [expr {$margin_y + $core_height - $strip}]
foreach row [list $bottom_row $top_row] orientation {R0 MX} {
  set x [expr {$margin_x + $gap}]
  foreach inst $row {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$orientation eq "R0" ? $bottom_y : $top_edge - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + $gap}]
  }
}

# Every macro must lie inside the core, on the manufacturing grid, clear of the others, and fixed.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[ord::get_db_block] getCoreArea]
set placed_macros [concat $bottom_row $top_row]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# Each macro gets a hard placement blockage over itself and its halo, and the rows under both are cut.
# The global placer keeps out of the blockage, the legalizer out of the cut rows.
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst $placed_macros {
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo
source $::env(PROJECT_ROOT)/flow/tap.tcl

# Pins are placed on exact coordinates from the south-west corner of the core, so that
# they stay where they are when the narrowed revision moves the north edge south.
suppress_message PPL 70
proc place_edge_pins {ports edge layer from to} {
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set die [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set position $from
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_x $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_y] }
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location \
      -pin_size {0.3 1.0} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_list {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports $port
    }
  }
  return $ports
}

# The narrowed revision takes a tenth of the free area off the north edge, and the top row moves
# down with it. West and east pins keep to the part of the channel mouth below that top row.
set narrowing [expr {0.1 * $free_area / $core_width}]
set mouth_bottom [expr {$bottom_y + $corr_height + 2 * $halo + 10.0}]
set mouth_top [expr {$top_edge - $corr_height - $narrowing - 2 * $halo - 10.0}]
utl::report [format "floorplan: side pins between y %.1f and %.1f um" $mouth_bottom $mouth_top]

place_edge_pins [port_list {ds_tdata* ds_tvalid ds_tready ds_tlast ds_tuser*}] west met3 $mouth_bottom $mouth_top
place_edge_pins [port_list {cr_tdata* cr_tvalid cr_tready cr_tlast cr_tuser*}] east met3 $mouth_bottom $mouth_top

# soft symbols leave north through the gap west of RES1
set north_gap [expr {$margin_x + $gap + $corr_width}]
place_edge_pins [port_list {so_tdata* so_tvalid so_tready so_tdest* so_tuser}] north met2 \
  [expr {$north_gap + 4.0}] [expr {$north_gap + $gap - 4.0}]

# Clocks enter at the foot of the gap west of RES0, one of the two nearest the centre.
# Resets and test pins sit on either side, and the register port under RES0.
set south_gap [expr {$margin_x + $gap + $corr_width}]
place_edge_pins [port_list {clk_cfg clk_core}] south met2 [expr {$south_gap + 18.0}] [expr {$south_gap + 22.0}]
place_edge_pins [port_list {rst_cfg_n rst_core_n}] south met2 [expr {$south_gap + 8.0}] [expr {$south_gap + 12.0}]
place_edge_pins [port_list {test_mode scan_en scan_in* scan_out*}] south met2 \
  [expr {$south_gap - 300.0}] [expr {$south_gap - 20.0}]
place_edge_pins [port_list {cfg_*}] south met2 [expr {$south_gap + $gap + 20.0}] [expr {$south_gap + $gap + $res_width - 20.0}]

write_db $build/2_floorplan.odb
