set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 8_eco
set_propagated_clock [all_clocks]

# Taps. The floorplan's taps lie every 28 um in each row (flow/tap.tcl), so that no cell is
# more than 15 um from one. Should a row's neighbouring taps lie more than 29 um apart, the row
# gets another tap in the free site nearest the middle of that span; a tap has only its supply
# pins, so nothing is routed. In run 29 the legalization of the clock rounds at global route had
# left the taps unlocked, the later repairs moved 21 of them by 1 to 11 sites, and sign-off found
# 17 cells further than 15 um from a tap.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_gap [ord::microns_to_dbu 29.0]
set site [$tap_master getWidth]
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [expr {[$inst getMaster] eq $tap_master}]]
}
set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  if {![dict exists $spans $y]} {
    continue
  }
  set cells {}
  set taps {}
  foreach span [dict get $spans $y] {
    lassign $span x1 x2 is_tap
    if {$x2 <= [$row_box xMin] || $x1 >= [$row_box xMax]} {
      continue
    }
    lappend cells $span
    if {$is_tap} {
      lappend taps $x1
    }
  }
  set taps [lsort -integer $taps]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    if {$right - $left <= $tap_gap} {
      continue
    }
    set middle [expr {[$row_box xMin] + (($left + $right) / 2 - [$row_box xMin]) / $site * $site}]
    set placed 0
    for {set step 0} {!$placed && $step < ($right - $left) / (2 * $site)} {incr step} {
      foreach x [list [expr {$middle + $step * $site}] [expr {$middle - $step * $site}]] {
        set free 1
        foreach span $cells {
          if {[lindex $span 0] < $x + $site && [lindex $span 1] > $x} {
            set free 0
            break
          }
        }
        if {$free} {
          set tap [odb::dbInst_create $block $tap_master TAP_MEND_$added]
          $tap setOrient [$row getOrient]
          $tap setLocation $x $y
          $tap setPlacementStatus LOCKED
          lappend cells [list $x [expr {$x + $site}] 1]
          incr added
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "final: no free site for a tap between [ord::dbu_to_microns $left] and\
        [ord::dbu_to_microns $right] um in row [$row getName]"
    }
  }
}
utl::report "final: $added taps added where a row's taps lay more than 29 um apart"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_pg.v
write_sdc $build/9_final.sdc
