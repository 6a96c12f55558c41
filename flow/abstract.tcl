set views $::env(BUILD_DIR)/views
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb

# netlists, with and without the physical cells
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $views/gsic.v
write_verilog -include_pwr_gnd $views/gsic_pg.v

# The abstract blocks each occupied layer whole. The tool counts the met5 straps in, which would
# cover the supply pins, so met5 is taken out of the obstructions and left to VDD and VSS.
write_abstract_lef -bloat_occupied_layers $views/gsic_full_obstruction.lef
set handle [open $views/gsic_full_obstruction.lef]
set lines [split [read $handle] "\n"]
close $handle
file delete $views/gsic_full_obstruction.lef

# met5 out of the obstructions
set kept {}
set section ""
set pin_layers [dict create]
set obstruction_layers {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> section] || [regexp {^\s*(OBS)\s*$} $line -> section]} {
    set layer ""
  } elseif {[regexp {^\s*END\s*(\S*)\s*$} $line -> name] && $name eq [expr {$section eq "OBS" ? "" : $section}]} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$section ne "OBS"} {
      dict lappend pin_layers $section $layer
    } elseif {$layer ne "met5"} {
      lappend obstruction_layers $layer
    }
  }
  if {$section eq "OBS" && $layer eq "met5"} {
    continue
  }
  lappend kept $line
}

# supply pins on met5, obstructions on met1 to met4
set problems {}
foreach pin {VDD VSS} {
  if {![dict exists $pin_layers $pin] || "met5" ni [dict get $pin_layers $pin]} {
    lappend problems "no $pin pin on met5"
  }
}
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $obstruction_layers} {
    lappend problems "no obstruction on $layer"
  }
}
if {[llength $problems] > 0} {
  error "abstract of $::env(VIEW_STAGE): [join $problems {, }]"
}
set handle [open $views/gsic.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
utl::report "abstract: VDD and VSS on met5, obstructions on [join $obstruction_layers { }]"
