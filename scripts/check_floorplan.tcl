# the top of the revision's utilization band
set utilization_limit [lindex [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : {42.0 44.0}}] 1]
set aspect_range {1.45 1.60}
set halo 5.0
set signal_layers {met1 met2 met3 met4}
set chain_count 8
set chain_spread_limit 5.0
# mean step between neighbours on a chain; 10,900 flops on 1.83 mm2 stand about 13 um apart
set chain_step_limit 40.0
set failures 0

# A miss listed in signoff/pending under the check's key is reported and does not fail the run.
# A listed key whose checks all pass fails, so that its row is removed.
set pending {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^((floorplan|scan)_\S+)\s} $line -> key]} {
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
# A routed wire is read with the wire decoder: every path, junction and via names its layer.
set top_level [[[$block getTech] findLayer met4] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
set high_wires 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired_nets
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result floorplan_layers [expr {$high_wires == 0}] "$high_wires signal wire paths or vias above met4 in $wired_nets routed nets"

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

# Follows a net back through buffers and inverters, and through clock gates when asked, to the
# port or the pin that drives it. Returns the kind (port, pin or none), the driver and the inverter count.
proc driver_of {net {through_gates 0}} {
  set inverters 0
  for {set depth 0} {$depth < 500} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "no net" $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on [$net getName]" $inverters]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver $inverters]
    }
  }
  return [list none "more than 500 cells deep" $inverters]
}

proc clock_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  lassign [driver_of [$iterm getNet] 1] kind driver inverters
  if {$kind ne "port"} {
    return ""
  }
  return [expr {$inverters % 2 ? "$driver inverted" : $driver}]
}

proc scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

# The scan element ahead of a net, a scan flop or a scan_in port, with the lock-up latches between.
# Returns {element latches problem}, where the problem is empty when the trace is clean.
proc scan_source {net} {
  set latches {}
  set inverters 0
  while 1 {
    lassign [driver_of $net] kind driver count
    incr inverters $count
    if {$kind eq "none"} {
      return [list "" $latches $driver]
    }
    if {$kind eq "port"} {
      set element $driver
      break
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "Q"} {
      set element $inst
      break
    }
    if {[string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]] && $pin eq "Q" && [llength $latches] == 0} {
      lappend latches $inst
      set net [[$inst findITerm D] getNet]
      continue
    }
    return [list "" $latches "driven by [$inst getName] [[$inst getMaster] getName] $pin"]
  }
  if {$inverters % 2} {
    return [list "" $latches "$inverters inverters from [element_name $element]"]
  }
  return [list $element $latches ""]
}

proc element_name {element} {
  return [expr {[string match *_p_odb__dbInst $element] ? [$element getName] : $element}]
}

# scan cells by kind
set scan_insts {}
set clock_gates {}
set plain {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[scan_flop $cell]} {
    lappend scan_insts $cell
  } elseif {[regexp {__sdlclkp_} $master]} {
    lappend clock_gates $cell
  } elseif {[regexp {__(df|edf|dlx|dlr|dlclkp|lpflow_inputisolatch)} $master]} {
    lappend plain $cell
  }
}

# one hop back from every SCD pin and every scan_out port
set chain_problems {}
set successors [dict create]
set hops [dict create]
set lockups [dict create]
foreach inst $scan_insts {
  lassign [scan_source [[$inst findITerm SCD] getNet]] element latches problem
  if {$problem ne ""} {
    lappend chain_problems "[$inst getName] SCD $problem"
    continue
  }
  dict lappend successors $element $inst
  dict set hops $inst $latches
  foreach latch $latches {
    dict set lockups $latch 1
  }
}
set indices {}
set outputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  } elseif {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
    incr outputs
  }
}
set indices [lsort -integer $indices]
set ends [dict create]
foreach index $indices {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend chain_problems "no port scan_out\[$index\]"
    continue
  }
  # scan_out passes an AND with test_mode, so it stays low in functional mode
  lassign [driver_of [$bterm getNet]] kind driver
  if {$kind ne "pin" || ![regexp {__and2_} [[[$driver getInst] getMaster] getName]]} {
    lappend chain_problems "scan_out\[$index\] not gated by test_mode"
    continue
  }
  set gate [$driver getInst]
  lassign [driver_of [[$gate findITerm B] getNet]] kind enable inverters
  if {$kind ne "port" || $enable ne "test_mode" || $inverters % 2} {
    lappend chain_problems "scan_out\[$index\] gated by [element_name $enable] instead of test_mode"
    continue
  }
  lassign [scan_source [[$gate findITerm A] getNet]] element latches problem
  if {$problem ne "" || ![string match *_p_odb__dbInst $element]} {
    lappend chain_problems "scan_out\[$index\] [expr {$problem eq "" ? "driven by $element" : $problem}]"
    continue
  }
  dict set ends $index [list $element $latches]
  foreach latch $latches {
    dict set lockups $latch 1
  }
}

# chains forward from each scan_in port
set chains [dict create]
set on_chain [dict create]
foreach index $indices {
  set element "scan_in\[$index\]"
  set members {}
  set traced 1
  while {[dict exists $successors $element]} {
    set next [dict get $successors $element]
    if {[llength $next] > 1} {
      lappend chain_problems "[element_name $element] feeds the SCD of [llength $next] flops"
      set traced 0
      break
    }
    set element [lindex $next 0]
    dict set on_chain $element $index
    lappend members $element
  }
  if {![dict exists $ends $index]} {
    set traced 0
  } elseif {[lindex [dict get $ends $index] 0] ne [lindex $members end]} {
    set reached [element_name [lindex [concat "scan_in\[$index\]" $members] end]]
    lappend chain_problems "chain $index reaches $reached, scan_out\[$index\] takes [element_name [lindex [dict get $ends $index] 0]]"
    set traced 0
  }
  if {$traced} {
    dict set chains $index $members
  }
}
set missed [lmap inst $scan_insts {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
if {[llength $missed] > 0} {
  lappend chain_problems "[llength $missed] scan flops on no chain, such as [lrange $missed 0 2]"
}
result scan_chains [expr {[llength $scan_insts] > 0 && [dict size $chains] == [llength $indices] && [llength $chain_problems] == 0}] \
  [string trim "[dict size $chains] of [llength $indices] chains traced from scan_in to scan_out,\
  [dict size $on_chain] of [llength $scan_insts] scan flops reached from scan_in, [dict size $lockups] lock-up latches\
  [lrange $chain_problems 0 3]"]

# count and balance
set lengths [lmap members [dict values $chains] {llength $members}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result scan_balance [expr {[llength $indices] == $chain_count && $outputs == $chain_count && [dict size $chains] == $chain_count &&
                           $spread <= $chain_spread_limit}] \
  [format "%d of %d chains traced, %d scan_out ports, %d to %d flops, spread %.2f%%, limit %.1f%%" \
    [dict size $chains] $chain_count $outputs $shortest $longest $spread $chain_spread_limit]

# order along the chains, as the mean distance between neighbours
set steps 0
set distance 0.0
foreach members [dict values $chains] {
  set previous ""
  foreach element $members {
    set box [$element getBBox]
    if {$previous ne ""} {
      set distance [expr {$distance + [um [expr {abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]]}]
      incr steps
    }
    set previous $box
  }
}
set mean_step [expr {$steps > 0 ? $distance / $steps : 1e9}]
result scan_order [expr {$steps > 0 && $mean_step <= $chain_step_limit}] \
  [format "mean step %.1f um over %d neighbours, limit %.1f um" $mean_step $steps $chain_step_limit]

# Every change of clock port between neighbours needs a lock-up latch, and every lock-up latch
# must open on the clock of the flop ahead of it, polarity included.
set crossings 0
set lockup_problems {}
foreach index $indices {
  if {![dict exists $chains $index]} {
    lappend lockup_problems "chain $index not traced"
    continue
  }
  set members [dict get $chains $index]
  set clocks [lmap inst $members {clock_of $inst CLK}]
  foreach inst $members clock $clocks {
    if {$clock eq ""} {
      lappend lockup_problems "clock of [$inst getName] not traced to a port"
    }
  }
  for {set position 1} {$position <= [llength $members]} {incr position} {
    set launch [lindex $members $position-1]
    set launch_clock [lindex $clocks $position-1]
    if {$position < [llength $members]} {
      set latches [dict get $hops [lindex $members $position]]
      set capture_clock [lindex $clocks $position]
    } else {
      set latches [lindex [dict get $ends $index] 1]
      set capture_clock $launch_clock
    }
    if {$launch_clock eq "" || $capture_clock eq ""} continue
    if {[lindex $launch_clock 0] ne [lindex $capture_clock 0]} {
      incr crossings
      if {[llength $latches] == 0} {
        lappend lockup_problems "[$launch getName] ($launch_clock) feeds [[lindex $members $position] getName] ($capture_clock) without a lock-up latch"
      }
    }
    foreach latch $latches {
      set gate_clock [clock_of $latch GATE_N]
      if {$gate_clock ne $launch_clock} {
        lappend lockup_problems "[$latch getName] GATE_N on '$gate_clock', [$launch getName] on $launch_clock"
      }
    }
  }
}
result scan_lockup [expr {[llength $indices] > 0 && [llength $lockup_problems] == 0}] \
  [string trim "$crossings clock crossings on [dict size $chains] chains, [dict size $lockups] lock-up latches,\
  [llength $lockup_problems] problems [lrange $lockup_problems 0 3]"]

# chain ends
set stage_pattern {u_(core|cfg)_reset\.stage\\?\[0\\?\]}
set first_stages [lmap inst $scan_insts {expr {[regexp $stage_pattern [$inst getName]] ? [$inst getName] : [continue]}}]
set end_problems {}
if {[llength $first_stages] != 2} {
  lappend end_problems "[llength $first_stages] synchronizer first stages found, 2 expected"
}
foreach index $indices {
  if {![dict exists $ends $index]} {
    lappend end_problems "scan_out\[$index\] not traced to a scan flop"
  } elseif {[regexp $stage_pattern [[lindex [dict get $ends $index] 0] getName]]} {
    lappend end_problems "chain $index ends on [[lindex [dict get $ends $index] 0] getName]"
  }
}
result scan_ends [expr {[llength $indices] > 0 && [llength $end_problems] == 0}] \
  [string trim "[dict size $ends] of [llength $indices] chain ends checked against [join $first_stages {, }]\
  [lrange $end_problems 0 3]"]

# flops, latches and clock gates that scan cannot reach
set plain [lmap inst $plain {expr {[dict exists $lockups $inst] ? [continue] : "[$inst getName] [[$inst getMaster] getName]"}}]
result scan_flops [expr {[llength $scan_insts] > 0 && [llength $plain] == 0}] \
  [string trim "[llength $scan_insts] scan flops, [llength $plain] plain flops, latches or clock gates [lrange $plain 0 3]"]

set disabled {}
foreach inst [concat $scan_insts $clock_gates] {
  lassign [driver_of [[$inst findITerm SCE] getNet]] kind driver inverters
  if {$kind ne "port" || $driver ne "scan_en" || $inverters % 2} {
    lappend disabled "[$inst getName] SCE [expr {$kind eq "pin" ? "from [[$driver getInst] getName]" : "from $driver, $inverters inverters"}]"
  }
}
result scan_enable [expr {[llength $scan_insts] > 0 && [llength $disabled] == 0}] \
  [string trim "scan_en reaches the SCE of [llength $scan_insts] scan flops and [llength $clock_gates] clock gates,\
  [llength $disabled] miss it [lrange $disabled 0 3]"]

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
