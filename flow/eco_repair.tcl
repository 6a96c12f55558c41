# One round of the ECO stage (flow/eco.tcl): misses left on a routed database are mended in
# place, timed on its extracted parasitics. New and resized cells are legalized while the rest
# stay locked, and only the nets they touch are routed again (by flow/eco_route.tcl).
set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
read_stage $source
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock $::env(ECO_CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach corner $corners {
  read_spef -corner $corner $build/${source}_$corner.spef
}

set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/edit_procs.tcl
set before [masters_now]
global_route -start_incremental

# A macro's output cannot be sized, and repair_design does not buffer it: run 17e left
# u_res_buf.u_bank_q's dout1[4] at 36.6 fF against the SRAM view's 27.6 fF at every corner.
# Each macro output that the source's report lists over its capacitance limit gets a buffer
# 2 um outside the macro edge nearest to the pin, which then drives the whole net.
source $::env(PROJECT_ROOT)/flow/sram_drivers.tcl
# Pins that a report of report_check_types lists in one of its sections ("max slew",
# "max capacitance"), as {instance pin} pairs. The report prints names without the database's
# escapes, so instances are matched on their unescaped names.
proc listed_pins {report section} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set start [string first $section $text]
  if {$start < 0} {
    return {}
  }
  set text [string range $text [expr {$start + [string length $section]}] end]
  set end [string first "\nmax " $text]
  if {$end >= 0} {
    set text [string range $text 0 $end]
  }
  if {![info exists ::unescaped]} {
    set ::unescaped [dict create]
    foreach inst [$::block getInsts] {
      dict set ::unescaped [string map {\\ ""} [$inst getName]] $inst
    }
  }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line - inst_name pin_name]} {
      continue
    }
    if {![dict exists $::unescaped $inst_name]} {
      error "eco_repair: $report lists $inst_name/$pin_name, which is not in the database"
    }
    lappend found [list [dict get $::unescaped $inst_name] $pin_name]
  }
  return $found
}
proc macro_outputs_over_capacitance {report} {
  set found {}
  foreach entry [listed_pins $report "max capacitance"] {
    if {[[[lindex $entry 0] getMaster] isBlock]} {
      lappend found $entry
    }
  }
  return $found
}
# An instance name that is not yet taken: $prefix followed by the lowest free number from $count.
proc free_name {prefix count_var} {
  upvar $count_var count
  incr count
  while {[$::block findInst $prefix$count] ne "NULL"} {
    incr count
  }
  return $prefix$count
}
set count 0
foreach entry [macro_outputs_over_capacitance $build/reports/${source}_electrical.txt] {
  lassign $entry inst pin_name
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_repair: [$inst getName]/$pin_name is not a connected pin"
  }
  lassign [point_beside_pin $iterm [ord::microns_to_dbu 2.0]] bx by
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$iterm getNet] getName] \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
    -buffer_name [free_name macro_output_buffer_ count]
  utl::report "eco: [$inst getName]/$pin_name gets a buffer at its net's driver"
}

# Round 2 and later: a net that the round before left over a slew or capacitance limit, and that
# a standard cell drives, is a long wire that sizing did not mend. In run 18 round 1 left three
# such nets (an xor2_4, a nand3_4 and a buf_2 each driving one far load through 10 to 21
# antenna diodes, 1.51 to 1.58 ns against 1.5), and its repair_design had reported them mended:
# it times a net that it has changed without parasitics (EST-0027). Such a net gets a buffer
# halfway between its driver and its loads' centre, moved out of any macro, which then
# drives all of its loads; both halves are then about half as long.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set long_nets [dict create]
if {$::env(ECO_LONG_NETS) > 0} {
  set report $build/reports/${source}_electrical.txt
  foreach entry [concat [listed_pins $report "max slew"] [listed_pins $report "max capacitance"]] {
    lassign $entry inst pin_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_repair: [$inst getName]/$pin_name is not a connected pin"
    }
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    dict set long_nets [$net getName] [list $net $driver]
  }
}
set long_count 0
dict for {name entry} $long_nets {
  lassign $entry net driver
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  lassign [pin_centre $driver] dx dy
  set mx [expr {($dx + $sx / $loads) / 2}]
  set my [expr {($dy + $sy / $loads) / 2}]
  lassign [point_outside_macros $mx $my [ord::microns_to_dbu 2.0]] bx by
  set buffer_name [free_name long_net_buffer_ long_count]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] -buffer_name $buffer_name
  utl::report "eco: net $name ([[$driver getInst] getName], $loads loads) gets $buffer_name at\
    [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]"
}

# A round that edits the clock tree leaves its changed nets without parasitics, so it repairs
# no timing: the next round does, on the new tree's extracted wires.
set clock_edited {}
set clock_nets [dict create]
if {$::env(ECO_CLOCK) ne ""} {
  source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
} else {
  if {$::env(ECO_ELECTRICAL) > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  }
  if {$::env(ECO_HOLD) > 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  if {$::env(ECO_SETUP) > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
  }
}
set changed [legalize_changed $before $clock_edited]
# Nets to route again: those of new and resized cells, and those of the cells that abut
# them in their row, whose pin access the new neighbour can change. Clock nets of the
# neighbours keep their wires. Run 13's ECO stopped with DRT-1231 on a pin of an untouched
# flop when only the changed cells' nets were cleared.
set halo [ord::microns_to_dbu 2.0]
set bins [dict create]
set bin_size [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [list [$box yMin] [expr {[$box xMin] / $bin_size}]] $inst
}
set clear [dict create]
proc clear_nets {inst with_clocks} {
  upvar clear clear
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set clear [$net getName] $net
  }
}
foreach inst $changed {
  clear_nets $inst 1
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  for {set b [expr {$x0 / $bin_size - 1}]} {$b <= $x1 / $bin_size} {incr b} {
    if {![dict exists $bins [list [$box yMin] $b]]} {
      continue
    }
    foreach other [dict get $bins [list [$box yMin] $b]] {
      set obox [$other getBBox]
      if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1} {
        clear_nets $other 0
      }
    }
  }
}
set clear [dict merge $clear $clock_nets]
dict for {name net} $clear {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
utl::report "eco: [llength $changed] cells added or resized, [dict size $clear] nets to route again"
set handle [open $build/${stage}_changes.txt w]
puts $handle [expr {[llength $changed] + [dict size $clear]}]
close $handle
write_db $build/${stage}_placed.odb

