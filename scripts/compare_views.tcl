source $::env(PROJECT_ROOT)/flow/view_setup.tcl
read_model_constraints
set_propagated_clock [all_clocks]
if {$::env(VIEW_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $views/gsic_$corner.spef
}

# write_timing_model leaves out the derates and the clock uncertainty, so the flat run does too.
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]

# ports by interface: west, east, north, south
set inputs {
  ds_tdata[0] clk_core ds_tdata[15] clk_core ds_tvalid clk_core
  cr_tdata[0] clk_core cr_tvalid clk_core
  so_tready clk_core
  cfg_awaddr[2] clk_cfg cfg_wdata[0] clk_cfg cfg_arvalid clk_cfg
}
set outputs {
  ds_tready clk_core
  cr_tready clk_core
  so_tdata[0] clk_core so_tvalid clk_core
  cfg_rdata[0] clk_cfg cfg_bvalid clk_cfg
}

foreach {port clock} [concat $inputs $outputs] {
  if {[llength [get_ports -quiet $port]] != 1} {
    error "no port $port"
  }
}

# Input constraints are found with the port's input delay at zero, so that the arrival at the
# register is the port's own path.
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}

# Arcs of the view by pin, related pin and type, each table as its index and values (a
# constraint has an empty index), and the capacitance of each pin.
proc read_view {file} {
  set arcs [dict create]
  set capacitances [dict create]
  set groups [dict create]
  set group 0
  set pin ""
  set key ""
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set pin [string map {\\ {}} $pin]
      set key ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
      set key ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      incr group
      set related ""
      set type ""
      set key [list $pin $related $type]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      set key [list $pin $related $type]
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set key [list $pin $related $type]
    } elseif {$pin ne "" && $key eq "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ","]
    } elseif {[regexp {^\s*values\s*\(} $line]} {
      if {$key eq "" || ![regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> text]} {
        error "$file line $number: values not understood: [string trim $line]"
      }
      set values [split [string map {" " ""} $text] ","]
      if {[llength $values] != max(1, [llength $index])} {
        error "$file line $number: [llength $values] values for [llength $index] index points"
      }
      if {[dict exists $groups $key] && [dict get $groups $key] != $group} {
        error "$file line $number: a second $type arc of $pin to $related"
      }
      dict set groups $key $group
      dict set arcs $key $table [list $index $values]
    }
  }
  close $handle
  return [list $arcs $capacitances]
}

# a table at one index value, linear between its points and beyond its ends
proc lookup {table at} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $at > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# A figure of the worst path, empty when the timer finds none. It is taken at once, because
# the next search frees the path.
proc path_figure {figure args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] != 1} {
    return ""
  }
  set end [lindex $ends 0]
  switch $figure {
    setup {
      set time [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
    }
    hold {
      set time [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
    }
    arrival {
      set time [$end data_arrival_time]
    }
  }
  return [sta::time_sta_ui $time]
}

set view $views/gsic_$corner.lib
lassign [read_view $view] arcs capacitances

# The view and the flat run come from one timer, netlist and parasitics. On the repaired,
# placed database the constraints and insertion agreed to 0.1 ps and clock-to-output to 9 ps,
# the view being slower. A driving cell left on the clock ports moved every figure by 20 ps or
# more at each corner, and the SDC's output load left in the view moved clock-to-output by 26 ps or more.
set tolerance 0.015
set rows {}
set failures 0
set load_at [dict create]
proc row {name check key table flat} {
  global arcs corner load_at rows failures tolerance
  set liberty ""
  if {[dict exists $arcs $key $table]} {
    set liberty [lookup [dict get $arcs $key $table] [dict get $load_at [lindex $key 0]]]
  }
  if {$liberty eq "" || $flat eq ""} {
    lappend rows [format "%-14s %-16s %-8s %10s %10s %10s  FAIL missing" $name $check $corner \
      [expr {$liberty eq "" ? "-" : [format %.4f $liberty]}] [expr {$flat eq "" ? "-" : [format %.4f $flat]}] -]
    incr failures
    return
  }
  set difference [expr {$liberty - $flat}]
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend rows [format "%-14s %-16s %-8s %10.4f %10.4f %10.4f  %s" $name $check $corner $liberty $flat $difference $verdict]
}

# inputs: setup and hold constraints at the port against its clock
foreach {port clock} $inputs {
  dict set load_at $port 0
  foreach edge {rise fall} {
    set flat_setup [path_figure setup -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    set flat_hold [path_figure hold -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
    row $port "setup $edge" [list $port $clock setup_rising] ${edge}_constraint $flat_setup
    row $port "hold $edge" [list $port $clock hold_rising] ${edge}_constraint $flat_hold
  }
}

# outputs: clock to output at the port's load
foreach {port clock} $outputs {
  if {![dict exists $capacitances $port]} {
    error "$view has no capacitance on $port"
  }
  # The view's tables run over the whole load of the net, its own pin included.
  dict set load_at $port [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]] + [dict get $capacitances $port]}]
  foreach edge {rise fall} {
    set flat [path_figure arrival -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
    row $port "clock-out $edge" [list $port $clock rising_edge] cell_$edge $flat
  }
}

# clock insertion: the view's clock tree paths against the latency to the registers
foreach clock {clk_core clk_cfg} {
  dict set load_at $clock 0
  utl::redirectStringBegin
  report_clock_latency -clocks [get_clocks $clock] -digits 5
  set report [utl::redirectStringEnd]
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set section $from$to
    } elseif {$section eq "riserise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> minimum maximum]} {
      break
    }
  }
  if {![info exists minimum]} {
    puts $report
    error "no rise latency of $clock in report_clock_latency"
  }
  row $clock "insertion min" [list $clock "" min_clock_tree_path] cell_rise $minimum
  row $clock "insertion max" [list $clock "" max_clock_tree_path] cell_rise $maximum
  unset minimum maximum
}

# table and verdict
set table [linsert $rows 0 [format "%-14s %-16s %-8s %10s %10s %10s  %s" "port/clock" check corner liberty flat difference result]]
set handle [open $views/compare_$corner.txt w]
puts $handle [join $table "\n"]
close $handle
puts [join $table "\n"]

if {$failures > 0} {
  error "compare_views: $failures of [llength $rows] figures at $corner differ from the flat run by over $tolerance ns or are missing"
}
utl::report "compare_views: [llength $rows] figures at $corner within $tolerance ns of the flat run"
