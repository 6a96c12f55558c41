set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $build/views
set stage $::env(VIEW_STAGE)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# One corner per session: with slow and fast loaded together, write_timing_model -scene fast
# wrote the slow clock-to-output into the fast view. setup.tcl has no typical corner, so the
# corner's libraries are read here.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set corner_liberty {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

read_db $build/$stage.odb
define_corners $corner
read_liberty -corner $corner \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_liberty $corner].lib
foreach master $sram_masters {
  read_liberty -corner $corner $build/sram/${master}_TT_1p8V_25C.lib
}
source $platform/setRC.tcl

# an SDC, stopping on any warning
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

# The functional constraints with the driving cell on the data inputs only. write_timing_model
# counts a clock port's driving cell into every arc, and neither set_drive nor
# set_input_transition removes a driving cell once set, so the SDC is read from an edited copy.
proc read_model_constraints {} {
  set source $::env(PROJECT_ROOT)/constraints/gsic_func.sdc
  set handle [open $source]
  set text [read $handle]
  close $handle
  set edits [regsub -all -line {^(set_driving_cell .*\[)all_inputs\]} $text {\1all_inputs -no_clocks]} text]
  if {$edits != 1} {
    error "$source has $edits driving cells on all_inputs, expected one"
  }
  set handle [file tempfile copy $::views/gsic_func_model.sdc]
  puts -nonewline $handle $text
  close $handle
  set failed [catch {read_constraints $copy} message]
  file delete $copy
  if {$failed} {
    error $message
  }
}
