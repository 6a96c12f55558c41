source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 4_gpl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# clock root of a pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

# scan flops by clock
set flops [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}
set core_flops [dict get $flops clk_core]
set cfg_flops [dict get $flops clk_cfg]
utl::report "stitch: [llength $core_flops] flops on clk_core, [llength $cfg_flops] on clk_cfg"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order in horizontal bands, northward or southward.
set band [ord::microns_to_dbu 20.0]
proc serpentine {insts direction} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
      set along [expr {-$along}]
    }
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Eight stripes of equal flop count from west to east. Each chain runs north along the west half
# of its stripe and back south along the east half, so that both ends lie near the south scan pins.
# The stripe that holds the mean x of the clk_cfg flops starts with them and takes fewer clk_core flops.
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 0] $inst}]] {lindex $entry 1}]
set cfg_x 0
foreach inst $cfg_flops {
  incr cfg_x [lindex [centre $inst] 0]
}
set cfg_x [expr {$cfg_x / max(1, [llength $cfg_flops])}]
set cfg_stripe [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $by_x [expr {($chain + 1) * [llength $by_x] / $chain_count - 1}]]
  if {$cfg_x <= [lindex [centre $last] 0]} {
    set cfg_stripe $chain
    break
  }
}

set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stop [expr {($chain + 1) * $total / $chain_count}]
  if {$chain >= $cfg_stripe} {
    set stop [expr {$stop - [llength $cfg_flops]}]
  }
  set stripe [lrange $by_x $start [expr {$stop - 1}]]
  set start $stop
  set half [expr {[llength $stripe] / 2}]
  set core_part [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] north] \
                        [serpentine [lrange $stripe $half end] south]]
  set cfg_part {}
  if {$chain == $cfg_stripe} {
    set cfg_part [serpentine $cfg_flops north]
  }
  lappend chains [list $cfg_part $core_part]
}

# A reset synchronizer's first stage must not end a chain, because the scan-out path
# would then leave the synchronizer ahead of its second stage.
proc first_stage {inst} {
  return [regexp {u_(core|cfg)_reset\.stage\\?\[0\\?\]} [$inst getName]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    if {$q eq "NULL"} {
      error "[$inst getName] has no Q"
    }
    $q connect $net
  }
  return [$q getNet]
}

# scan port nets, through the port buffers
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# An unread input got no port buffer at the floorplan, so one is added here beside its pin.
proc buffered_input {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_4"} {
      return [[$inst findITerm X] getNet]
    }
  }
  set label [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "${label}_port_buffer"]
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  utl::report "stitch: port buffer added on $name"
  return $buffered
}

# scan_out is held low in functional mode, as in the RTL, so it never shows a flop without reset
set test_mode_net [buffered_input test_mode]
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0
set clk_cfg_net [port_net clk_cfg]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] cfg_part core_part
  set members [concat $cfg_part $core_part]
  if {[first_stage [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set previous [buffered_input "scan_in\[$chain\]"]
  set previous_domain ""
  foreach inst $members {
    set domain [expr {[lsearch -exact $cfg_part $inst] >= 0 ? "clk_cfg" : "clk_core"}]
    set scd [$inst findITerm SCD]
    $scd disconnect
    if {$previous_domain eq "clk_cfg" && $domain eq "clk_core"} {
      # lock-up latch, open while clk_cfg is low, holds the last clk_cfg bit for half a cycle
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [centre $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $clk_cfg_net
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    } elseif {$previous_domain ne "" && $previous_domain ne $domain} {
      error "chain $chain passes from $previous_domain to $domain"
    }
    $scd connect $previous
    set previous [output_net $inst]
    set previous_domain $domain
  }

  # scan out: the last Q takes the place of the tie cell, behind the port buffer where there is one
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set sink ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__buf_4"} {
      set sink [[$iterm getInst] findITerm A]
      set out_net [$sink getNet]
    }
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName]"
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect [output_net [lindex $members end]]
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  if {$sink ne ""} {
    $gate setLocation {*}[[$sink getInst] getLocation]
    $sink disconnect
    $sink connect $gated
  } else {
    set pin [[lindex [$port getBPins] 0] getBBox]
    $gate setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $port disconnect
    $port connect $gated
  }
  $gate setPlacementStatus PLACED
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  utl::report "stitch: chain $chain has [llength $members] flops, [llength $cfg_part] on clk_cfg"
  lappend chain_report [format "chain %d flops %d cfg %d lockups %d first %s last %s" $chain [llength $members] \
    [llength $cfg_part] [expr {[llength $cfg_part] > 0 && [llength $core_part] > 0}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
utl::report "stitch: $lockups lock-up latches"
file mkdir $build/reports
set handle [open $build/reports/scan_chains.txt w]
puts $handle [join $chain_report "\n"]
close $handle

# Every flop's SCD now takes another flop's Q or a scan input.
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set scd [[$inst findITerm SCD] getNet]
  set q [[$inst findITerm Q] getNet]
  if {$scd eq "NULL" || $scd eq $q} {
    error "[$inst getName] is not stitched"
  }
}

# the scan nets and the lock-up latches are buffered and legalized with the rest
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect
write_db $build/4_stitch.odb
