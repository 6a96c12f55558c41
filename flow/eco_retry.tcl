# A retry of a route that left a few router markers, in a session of its own: of an ECO round's
# route (flow/eco.tcl, on the database that flow/eco_route.tcl or the retry before left) or of a
# route of the detailed route stage (flow/drt.tcl). The wires of every net
# that the markers name are destroyed, each marker's spot gets a routing obstruction on its
# layer and the routing layer above, 0.5 um round it, unless a signal pin lies there, and the
# nets are routed again; the obstructions are taken out afterwards and the antenna check is
# made again.
# The retry runs in a session of its own because the router, called a second time in one
# session, did not keep out of obstructions made after its first call: in run 26c the shorts at
# RES1's lower east corner came back inside them, and no marker named them. A new
# session on run 26b's round-1 database, with met1 and met2 obstructed over those shorts and
# their three nets' wires destroyed, came to one marker after 16 passes, a spacing between a
# wire and the obstruction itself, which goes with the obstruction; with met1 alone obstructed
# over the same two met1 shorts, two met2 shorts came up beside them (run 26s).
source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(ECO_STAGE)
read_db $build/${stage}.odb
set_routing_layers -signal met1-met4 -clock $::env(ECO_CLOCK_LAYERS)
set reports $build/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The router's report: the number of markers, the names of the nets that they name, and each
# marker's layer and box in database units.
proc read_markers {drc_report} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^violation type:} $text]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  set boxes {}
  set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    lappend boxes [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}]]
  }
  if {[llength $boxes] != $markers} {
    error "eco_route: $drc_report holds $markers markers but [llength $boxes] boxes"
  }
  return [list $markers $nets $boxes]
}

# True when a signal pin of a cell or macro, on any layer, meets the box (pin boxes as a whole,
# since the database's transforms are not reachable from Tcl here).
proc pin_near {x1 y1 x2 y2} {
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        return 1
      }
    }
  }
  return 0
}

lassign [read_markers $reports/${stage}_drc.rpt] markers nets boxes
if {$markers == 0} {
  error "eco_retry: $reports/${stage}_drc.rpt holds no marker"
}
utl::report "eco_retry: $markers markers, the wires of [llength $nets] nets are destroyed:\
  [join $nets { }]"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_retry: the router's report names net $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [ord::microns_to_dbu 0.5]
set obstructions {}
set routing_layers {met1 met2 met3 met4}
foreach box [lsort -unique $boxes] {
  lassign $box name x1 y1 x2 y2
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set x2 [expr {$x2 + $margin}]
  set y2 [expr {$y2 + $margin}]
  set at [lsearch -exact $routing_layers $name]
  if {$at < 0 || [pin_near $x1 $y1 $x2 $y2]} {
    utl::report "eco_retry: no obstruction for the marker on $name at [ord::dbu_to_microns $x1]\
      [ord::dbu_to_microns $y1], a pin lies there or the layer is not a signal routing layer"
    continue
  }
  foreach name [lrange $routing_layers $at [expr {$at + 1}]] {
    utl::report "eco_retry: obstruction on $name over [ord::dbu_to_microns $x1]\
      [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] um"
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
  }
}
set report $reports/${stage}_drc.rpt
detailed_route -output_drc $report -droute_end_iter 16 -verbose 1

# The obstructions are taken out, and with them the markers between a wire and one of them:
# they stand for no shape of the layout. Every other marker stays in the report.
set boxes {}
foreach obstruction $obstructions {
  set box [$obstruction getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
set handle [open $report]
set text [read $handle]
close $handle
set kept {}
set dropped 0
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  set void 0
  if {[string match "*obstruction:*" $marker]} {
    regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker - x1 y1 x2 y2
    lassign [lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}] x1 y1 x2 y2
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
        set void 1
      }
    }
  }
  if {$void} {
    incr dropped
  } else {
    append kept "violation type:$marker"
  }
}
set handle [open $report w]
puts -nonewline $handle $kept
close $handle
utl::report "eco_retry: [regexp -all -line {^violation type:} $kept] markers left,\
  $dropped against this retry's obstructions taken out with them"
check_antennas -report_file $reports/${stage}_antennas.txt
write_db $build/${stage}.odb
