source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Every flop is swapped for its scan twin of the same drive (dfrtp_1 to sdfrtp_1 and so on).
# SCE joins scan_en. Until the chains are stitched, SCD takes the flop's own Q.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
  } else {
    [$scan_inst findITerm SCD] connect [dict get $connections Q_N]
  }
  incr swapped
}
utl::report "scan: $swapped flops replaced"

global_connect
write_db $build/2_scan.odb
