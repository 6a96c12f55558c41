foreach name {NETLIST CROSSINGS_TABLE BUILD_DIR PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "crossing_resets: set $name"
  }
}
if {![file exists $::env(NETLIST)]} {
  error "crossing_resets: no netlist $::env(NETLIST)"
}

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_verilog $::env(NETLIST)
link_design gsic
read_constraints $::env(PROJECT_ROOT)/constraints/gsic_func.sdc

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort -dictionary -unique $result]
}

# one entry for the bits of a bus, as in u_sched.slots_count[0-3]$_DFFE_PN0P_
proc compact {names} {
  set buses {}
  foreach name [lsort -dictionary -unique $names] {
    if {[regexp {^(.*)\[([0-9]+)\]([^\[\]]*)$} $name -> head bit tail]} {
      dict lappend buses [list $head $tail] $bit
    } else {
      dict set buses [list $name] {}
    }
  }
  set result {}
  dict for {key bits} $buses {
    if {![llength $bits]} {
      lappend result [lindex $key 0]
      continue
    }
    set ranges {}
    set first [lindex $bits 0]
    set last $first
    foreach bit [concat [lrange $bits 1 end] none] {
      if {$bit ne "none" && $bit == $last + 1} {
        set last $bit
        continue
      }
      lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
      set first $bit
      set last $bit
    }
    lappend result "[lindex $key 0]\[[join $ranges ,]\][lindex $key 1]"
  }
  return [join $result ", "]
}

# Startpoints are traced through enabled arcs only, so the functional case analysis holds
# the reset bypass and the scan muxes off. A flop shows up as its clock pin.
proc startpoints {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [get_fanin -to $pins -startpoints_only -flat]
}

proc outputs {flop} {
  return [get_pins -of_objects [get_cells $flop] -filter "direction == output"]
}

# Set and clear arcs are kept off, as timing has them, so that a D cone ends at every flop output
# and does not run on through a reset pin.
set sta_preset_clear_arcs_enabled 0

# functional mode
foreach port {test_mode scan_en} {
  foreach pin [get_pins -of_objects [get_nets $port]] {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      error "crossing_resets: $port is not held at 0 by the case analysis"
    }
  }
}

# registers and their pins
foreach clock {clk_core clk_cfg} {
  if {[get_clocks -quiet $clock] eq ""} {
    error "crossing_resets: no clock $clock"
  }
  foreach cell [all_registers -clock $clock] {
    if {[get_name [$cell liberty_cell]] in $sram_masters} continue
    dict set flop_clock [get_full_name $cell] $clock
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pin_flop [get_full_name $pin] [get_full_name [$pin instance]]
  }
}

# asynchronous set and reset pins, live or tied off
set async_flops {}
set tied_flops {}
set async_names {}
foreach pin [all_registers -async_pins] {
  dict set async_names [get_full_name $pin] 1
  set flop [get_full_name [$pin instance]]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict lappend tied_flops $flop $pin
  } else {
    dict lappend async_flops $flop $pin
  }
}

# Data pins include the asynchronous ones, which have recovery checks. Only the others make
# up a D cone.
foreach pin [all_registers -data_pins] {
  if {![dict exists $async_names [get_full_name $pin]]} {
    dict lappend data_pins [get_full_name [$pin instance]] $pin
  }
}

# reset ports, the inputs that reach an asynchronous pin in functional mode
set reset_ports {}
set reset_flops {}
dict for {flop pins} $async_flops {
  foreach start [startpoints $pins] {
    if {[$start is_top_level_port]} {
      lappend reset_ports [get_full_name $start]
      dict set reset_flops $flop 1
    }
  }
}
set reset_ports [lsort -unique $reset_ports]
if {![llength $reset_ports]} {
  error "crossing_resets: no input port reaches an asynchronous reset"
}

# Synchronizer flops are those reset from a port and those fed by them alone. Their outputs
# are the reset nets that a synchronously reset flop has in its D cone.
set pending [dict keys $reset_flops]
while {[llength $pending]} {
  set pending [lassign $pending flop]
  foreach load [get_fanout -from [outputs $flop] -endpoints_only -flat] {
    set candidate [get_full_name [$load instance]]
    if {[dict exists $async_names [get_full_name $load]] || ![dict exists $flop_clock $candidate]
        || [dict exists $reset_flops $candidate]} continue
    set sources [startpoints [dict get $data_pins $candidate]]
    set fed_alone [llength $sources]
    foreach source $sources {
      set name [get_full_name $source]
      if {![dict exists $clock_pin_flop $name] || ![dict exists $reset_flops [dict get $clock_pin_flop $name]]} {
        set fed_alone 0
      }
    }
    if {$fed_alone} {
      dict set reset_flops $candidate 1
      lappend pending $candidate
    }
  }
}

# crossing flops, with a timed path to an endpoint of the other clock
set crossing {}
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set endpoints {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {![[$end pin] is_top_level_port]} {
      lappend endpoints [$end pin]
    }
  }
  foreach start [startpoints $endpoints] {
    set name [get_full_name $start]
    if {![dict exists $clock_pin_flop $name]} continue
    set flop [dict get $clock_pin_flop $name]
    if {[dict exists $flop_clock $flop] && [dict get $flop_clock $flop] eq $from} {
      dict set crossing $flop 1
    }
  }
}

# reset and asynchronous inputs of each crossing flop
set rows {}
set failed {}
foreach flop [lsort -dictionary [dict keys $crossing]] {
  set clock [dict get $flop_clock $flop]
  set reset_nets {}
  set async_inputs {}
  foreach source [startpoints [dict get $data_pins $flop]] {
    set name [get_full_name $source]
    if {[$source is_top_level_port]} {
      if {$name in $reset_ports} {
        lappend async_inputs $name
      }
      continue
    }
    if {![dict exists $clock_pin_flop $name]} continue
    set source_flop [dict get $clock_pin_flop $name]
    if {![dict exists $flop_clock $source_flop] || [dict get $flop_clock $source_flop] ne $clock} continue
    if {[dict exists $reset_flops $source_flop]} {
      lappend reset_nets {*}[names [get_nets -of_objects [outputs $source_flop]]]
    }
    if {[dict exists $async_flops $source_flop]} {
      lappend async_inputs $source_flop
    }
  }

  set reset {}
  if {[dict exists $async_flops $flop]} {
    foreach pin [dict get $async_flops $flop] {
      lappend reset "asynchronous [get_name [$pin port]] on [join [names [get_nets -of_objects $pin]] {, }]"
    }
  } elseif {[llength $reset_nets]} {
    lappend reset "synchronous, [join [lsort -unique $reset_nets] {, }] in D cone"
  } else {
    lappend reset none
  }
  if {[dict exists $tied_flops $flop]} {
    foreach pin [dict get $tied_flops $flop] {
      lappend reset "[get_name [$pin port]] tied off"
    }
  }

  set ok [expr {![dict exists $async_flops $flop] && ![llength $async_inputs]}]
  if {!$ok} {
    lappend failed $flop
  }
  lappend rows [list $flop [get_name [[get_cells $flop] liberty_cell]] $clock [join $reset ", "] \
                  [expr {[llength $async_inputs] ? [compact $async_inputs] : "none"}] [expr {$ok ? "pass" : "fail"}]]
}

# table
set handle [open $::env(CROSSINGS_TABLE) w]
puts $handle "Flops read by the other clock"
puts $handle "============================="
puts $handle ""
puts $handle "Netlist ``$::env(NETLIST)`` in functional mode, with reset ports [join $reset_ports { and }]."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach row [linsert $rows 0 {Instance Cell Clock Reset {Asynchronous inputs in D cone} Result}] {
  set marker "   * -"
  foreach field $row {
    puts $handle "$marker $field"
    set marker "     -"
  }
}
close $handle

set count [dict size $crossing]
set status [expr {$count > 0 && ![llength $failed] ? "PASS" : "FAIL"}]
puts "crossings: $status, $count flops read by the other clock, [llength $failed] with an asynchronous reset or input ($::env(CROSSINGS_TABLE))"
if {$status ne "PASS"} {
  exit 1
}
