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
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach corner $corners {
  read_spef -corner $corner $build/${source}_$corner.spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# A macro's output cannot be sized, and repair_design does not buffer it: run 17e left
# u_res_buf.u_bank_q's dout1[4] at 36.6 fF against the SRAM view's 27.6 fF at every corner.
# Each macro output that the source's report lists over its capacitance limit gets a buffer
# 2 um outside the macro edge nearest to the pin, which then drives the whole net.
source $::env(PROJECT_ROOT)/flow/sram_drivers.tcl
proc macro_outputs_over_capacitance {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set start [string first "max capacitance" $text]
  if {$start < 0} {
    return {}
  }
  set text [string range $text $start end]
  set end [string first "max fanout" $text]
  if {$end >= 0} {
    set text [string range $text 0 $end]
  }
  # The report prints names without the database's escapes.
  set macros [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ ""} [$inst getName]] $inst
    }
  }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line - inst_name pin_name]} {
      continue
    }
    if {[dict exists $macros $inst_name]} {
      lappend found [list [dict get $macros $inst_name] $pin_name]
    }
  }
  return $found
}
set count 0
foreach entry [macro_outputs_over_capacitance $build/reports/${source}_electrical.txt] {
  lassign $entry inst pin_name
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_repair: [$inst getName]/$pin_name is not a connected pin"
  }
  lassign [point_beside_pin $iterm [ord::microns_to_dbu 2.0]] bx by
  incr count
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$iterm getNet] getName] \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
    -buffer_name macro_output_buffer_$count
  utl::report "eco: [$inst getName]/$pin_name gets a buffer at its net's driver"
}

if {$::env(ECO_ELECTRICAL) > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
if {$::env(ECO_HOLD) > 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
if {$::env(ECO_SETUP) > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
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
dict for {name net} $clear {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
utl::report "eco: [llength $changed] cells added or resized, [dict size $clear] nets to route again"
write_db $build/${stage}_placed.odb

