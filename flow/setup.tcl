set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# physical views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $build/sram/$master.lef
}

# Placement is timed at the slow corner, and the stages from the clock tree on set corners to
# {slow fast} before sourcing this file. The SRAMs have only a typical view, derated in the SDC.
if {![info exists corners]} {
  set corners {slow}
}
set corner_liberty {slow ss_100C_1v60 fast ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_liberty $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $build/sram/${master}_TT_1p8V_25C.lib
  }
}

set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
}

# Reads an SDC and stops on any warning, so a name that matches nothing fails the stage.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
  if {$warnings > 0} {
    error "$file gave $warnings warnings"
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_constraints $::env(PROJECT_ROOT)/constraints/gsic_func.sdc
  source $::platform/setRC.tcl
}

# Stops on unconstrained endpoints, unclocked registers, missing port delays, loops and the like.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "check_setup found problems in the constraints"
  }
}
