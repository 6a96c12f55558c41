# The base outline was sized for 43% and the narrowed one comes to 48%, each with a point either side.
set utilization_band [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : {42.0 44.0}}]
set insertion_limit 3.5
set skew_limit 0.6
set aspect_range {1.45 1.60}
set failures 0

set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set mark [expr {$estimate ? " (estimate)" : ""}]

# A miss listed in signoff/pending under the target's key is reported and does not fail the run.
# A listed key whose checks all pass fails, so that its row is removed.
set pending {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(target_\S+)\s} $line -> key]} {
      dict set pending $key 0
    }
  }
  close $handle
}

proc result {key ok detail} {
  global failures pending mark
  if {$ok} {
    puts "PASS $key: $detail$mark"
  } elseif {[dict exists $pending $key]} {
    puts "PENDING $key: $detail$mark"
    dict set pending $key 1
  } else {
    puts "FAIL $key: $detail$mark"
    incr failures
  }
}

proc figure {text} {
  puts "$text$::mark"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

if {![info exists ::env(ROUTED_ODB)] || ![file exists $::env(ROUTED_ODB)]} {
  error "measure_targets: set ROUTED_ODB to a routed database"
}

# slow corner only
set corners {slow}
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
figure [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
figure [format "core %.2f x %.2f um" $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
result target_aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.3f:1 east-west, range %.2f to %.2f" $aspect {*}$aspect_range]

# utilization
set cell_area 0
set counted 0
set left_out 0
set unplaced 0
set macro_area 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY]}]
    incr macros
  } elseif {[string match sky130_fd_sc_hd__fill_* [$master getName]] || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
    incr left_out
  } elseif {![$inst isPlaced]} {
    incr unplaced
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr counted
  }
}
set square_um [expr {[um 1] * [um 1]}]
set cell_area [expr {$cell_area * $square_um}]
set macro_area [expr {$macro_area * $square_um}]
set free_area [expr {$core_width * $core_height - $macro_area}]
figure [format "std-cell area %.0f um2 in %d placed cells, %d fill and decap cells and %d unplaced cells left out" \
  $cell_area $counted $left_out $unplaced]
figure [format "free area %.0f um2, core less %.0f um2 of %d macros" $free_area $macro_area $macros]
set utilization [expr {100.0 * $cell_area / $free_area}]
result target_utilization [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
  [format "%.2f%%, band %.1f to %.1f%%" $utilization {*}$utilization_band]

# routed wires
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
figure "$signal_nets signal nets with two or more pins, $unrouted without wires"

# parasitics
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/gsic_func.sdc
set_propagated_clock [all_clocks]
set source ""
if {$estimate} {
  # clock nets are estimated on met4 as in flow/repair.tcl, not on met3 as in flow/cts.tcl
  source $platform/setRC.tcl
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
  set source "placement estimate"
} elseif {$unrouted > 0} {
  set problem [expr {$unrouted == $signal_nets ? "no routed wires in $::env(ROUTED_ODB)" : \
                       "$unrouted of $signal_nets signal nets without wires in $::env(ROUTED_ODB)"}]
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
    set source $::env(SPEF)
  } else {
    set problem "no SPEF file $::env(SPEF)"
  }
} else {
  source $::env(PROJECT_ROOT)/flow/extract.tcl
  extract_corners measure
  file delete $build/measure_slow.spef
  set source "extraction of the routed wires at the slow corner's maximum RC"
}

# clock insertion and skew, rising edge, late
foreach clock {clk_core clk_cfg} {
  if {$source eq ""} {
    result target_insertion_$clock 0 $problem
    result target_skew_$clock 0 $problem
    continue
  }
  set arrivals {}
  set macro_pins 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macro_pins
    }
  }
  if {[llength $arrivals] == 0} {
    result target_insertion_$clock 0 "no register clock pins on $clock"
    result target_skew_$clock 0 "no register clock pins on $clock"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  figure [format "%s at %d clock pins, %d of them on macros, arrivals %.3f to %.3f ns, parasitics from %s" \
    $clock [llength $arrivals] $macro_pins $earliest $latest $source]
  result target_insertion_$clock [expr {$latest <= $insertion_limit}] [format "%.3f ns, limit %.1f ns" $latest $insertion_limit]
  result target_skew_$clock [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.3f ns, limit %.1f ns" [expr {$latest - $earliest}] $skew_limit]
}

dict for {key missed} $pending {
  if {!$missed} {
    puts "FAIL $key: listed in signoff/pending but nothing fails under it$mark"
    incr failures
  }
}

if {$failures > 0} {
  puts "measure_targets: $failures targets FAILED on $::env(ROUTED_ODB)$mark"
  exit 1
}
puts "measure_targets: no target failed on $::env(ROUTED_ODB)$mark"
