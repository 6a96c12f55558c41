set utilization_limit 43.0
set aspect_range {1.45 1.60}
set halo 5.0
set signal_layers {met1 met2 met3 met4}
set failures 0

# A miss listed in signoff/pending under the check's key is reported and does not fail the run.
# A listed key whose checks all pass fails, so that its row is removed.
set pending {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(floorplan_\S+)\s} $line -> key]} {
      dict set pending $key 0
    }
  }
  close $handle
}

proc result {key ok detail} {
  global failures pending
  if {$ok} {
    puts "PASS $key: $detail"
  } elseif {[dict exists $pending $key]} {
    puts "PENDING $key: $detail"
    dict set pending $key 1
  } else {
    puts "FAIL $key: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  error "check_floorplan: set PLACED_ODB to a placed database"
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros and their rows
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bottom {}
set top {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result floorplan_macros [expr {$inside && $fixed}] \
    "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), status [$inst getPlacementStatus]"
  if {[$box yMax] < $middle_y} {
    lappend bottom [list [$box xMin] $inst]
  } else {
    lappend top [list [$box xMin] $inst]
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result floorplan_macros 0 "[$first getName] overlaps [$second getName]"
    }
  }
}

# rows of three, CORR RES CORR, bottom R0 and top MX, banks in order
set bottom [lmap entry [lsort -integer -index 0 $bottom] {lindex $entry 1}]
set top [lmap entry [lsort -integer -index 0 $top] {lindex $entry 1}]
set expected_rows {
  bottom R0 {{sky130_sram_2kbyte_1rw1r_32x512_8 {bank.?\[?0}} {sky130_sram_1kbyte_1rw1r_32x256_8 bank_i} {sky130_sram_2kbyte_1rw1r_32x512_8 {bank.?\[?1}}}
  top MX {{sky130_sram_2kbyte_1rw1r_32x512_8 {bank.?\[?2}} {sky130_sram_1kbyte_1rw1r_32x256_8 bank_q} {sky130_sram_2kbyte_1rw1r_32x512_8 {bank.?\[?3}}}
}
foreach {row orientation slots} $expected_rows {
  set insts [set $row]
  set ok [expr {[llength $insts] == 3}]
  set seen {}
  foreach inst $insts slot $slots {
    if {$inst eq ""} {
      set ok 0
      continue
    }
    lassign $slot master pattern
    lappend seen "[$inst getName] [$inst getOrient]"
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]] || [$inst getOrient] ne $orientation} {
      set ok 0
    }
  }
  result floorplan_rows $ok [join $seen ", "]
}

# Cells are judged against the halos only once legalized, that is on rows and sites.
# Global placement still lets some cells overlap the blockages.
set row_origins {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_origins $y $x
}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set legalized 1
foreach cell $cells {
  if {[$cell getPlacementStatus] eq "NONE"} continue
  lassign [$cell getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_dbu != 0} {
    set legalized 0
    break
  }
}

# keep-outs: a hard blockage over each macro and its halo, and no row or cell inside the halo
set halo_dbu [ord::microns_to_dbu [expr {$halo - 0.01}]]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach cell [expr {$legalized ? $cells : {}}] {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
      lappend intruders "cell [$cell getName]"
    }
  }

  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend intruders "no blockage over [$inst getName] and its halo"
  }
}
result floorplan_keepouts [expr {[llength $intruders] == 0}] \
  [string trim "[llength $intruders] rows or cells within $halo um of a macro[expr {$legalized ? "" : " (cells not judged before legalization)"}] [lrange $intruders 0 4]"]

# utilization: cells with taps, tree and repair buffers, without fill and decap, over the core less the macros
set cell_area 0
foreach cell $cells {
  set master [$cell getMaster]
  if {[regexp {__(fill|decap|fakediode)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result floorplan_utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.2f%% (%.0f um2 of cells in %.0f um2 free), limit %.1f%%" $utilization $cell_area $free_area $utilization_limit]
set aspect [expr {$core_width / $core_height}]
result floorplan_aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "core %.2f x %.2f um, %.3f:1, range %s" $core_width $core_height $aspect $aspect_range]

# pin sides: each interface on its edge, side pins inside the channel mouth, north pins over the gap west of RES1
set bottom_top [tcl::mathfunc::max {*}[lmap inst $bottom {[$inst getBBox] yMax}]]
set top_bottom [tcl::mathfunc::min {*}[lmap inst $top {[$inst getBBox] yMin}]]
set north_gap [list [[[lindex $top 0] getBBox] xMax] [[[lindex $top 1] getBBox] xMin]]
set south_gaps [list [[[lindex $bottom 0] getBBox] xMax] [[[lindex $bottom 1] getBBox] xMin] \
                     [[[lindex $bottom 1] getBBox] xMax] [[[lindex $bottom 2] getBBox] xMin]]
set interfaces {
  {^ds_} west mouth
  {^cr_} east mouth
  {^so_} north gap
  {^cfg_} south any
  {^(clk_core|clk_cfg)$} south clock
  {^(rst_core_n|rst_cfg_n|test_mode|scan_en|scan_in|scan_out)} south any
}
set counted 0
foreach {pattern edge where} $interfaces {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp $pattern $name]} continue
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend misplaced "$name has [llength $pins] pins"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    switch $edge {
      west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    }
    switch $where {
      mouth { set in_place [expr {$y > $bottom_top && $y < $top_bottom}] }
      gap { set in_place [expr {$x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}] }
      clock {
        lassign $south_gaps a b c d
        set in_place [expr {($x > $a && $x < $b) || ($x > $c && $x < $d)}]
      }
      any { set in_place 1 }
    }
    if {!$on_edge || !$in_place || $layer ni $signal_layers} {
      lappend misplaced "$name at ([um $x], [um $y]) on $layer"
    }
  }
  incr counted $count
  result floorplan_pins [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$pattern, $count on the $edge edge ($where), [llength $misplaced] misplaced [lrange $misplaced 0 3]"
}
set signal_bterms [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
result floorplan_pins [expr {$counted == $signal_bterms}] "$counted of $signal_bterms signal pins belong to an interface"

# layers: signal wires and pins on met1 to met4; met4 straps never over a macro; supply pins on met5
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
      incr high_wires
    }
  }
}
result floorplan_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above met4"

set straps_over_macros 0
set supply_pin_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result floorplan_supply 0 "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met4"} continue
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
          incr straps_over_macros
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr supply_pin_layers "$net_name:[[$box getTechLayer] getName]"
      }
    }
  }
}
result floorplan_supply [expr {$straps_over_macros == 0}] "$straps_over_macros met4 supply shapes over a macro"
set supply_ok [expr {[dict size $supply_pin_layers] == 2 && [dict exists $supply_pin_layers VDD:met5] && [dict exists $supply_pin_layers VSS:met5]}]
result floorplan_supply $supply_ok "$supply_pin_layers"

set flow_layers {}
foreach script [glob -nocomplain [file dirname [info script]]/../flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+.*-signal\s+(\S+)} $line -> range]} {
      lappend flow_layers "[file tail $script]:$range"
    }
  }
  close $handle
}
set layers_ok [expr {[llength $flow_layers] > 0}]
foreach entry $flow_layers {
  if {[lindex [split $entry :] 1] ne "met1-met4"} {
    set layers_ok 0
  }
}
result floorplan_layers $layers_ok [join $flow_layers ", "]

# follows a net back through buffers to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 500 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# scan: every flop is a scan flop, and every flop and clock gate takes SCE from scan_en
set plain {}
set flops 0
set gates 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {__(sdf|sedf)} $master]} {
    incr flops
    if {[source_port [[$cell findITerm SCE] getNet]] ne "scan_en"} {
      lappend plain "[$cell getName] SCE"
    }
  } elseif {[regexp {__sdlclkp} $master]} {
    incr gates
    if {[source_port [[$cell findITerm SCE] getNet]] ne "scan_en"} {
      lappend plain "[$cell getName] SCE"
    }
  } elseif {[regexp {__(df|edf|dl|lpflow_inputisolatch)} $master]} {
    lappend plain "[$cell getName] $master"
  }
}
result floorplan_scan [expr {$flops > 0 && [llength $plain] == 0}] \
  "$flops scan flops, $gates clock gates, [llength $plain] not replaced [lrange $plain 0 3]"

dict for {key missed} $pending {
  if {!$missed} {
    puts "FAIL $key: listed in signoff/pending but nothing fails under it"
    incr failures
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks FAILED on $::env(PLACED_ODB)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(PLACED_ODB)"
