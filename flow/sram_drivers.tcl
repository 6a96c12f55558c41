# A point $offset (database units) outside the edge of its macro that is nearest to the pin.
proc point_beside_pin {iterm offset} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# A buffer next to each SRAM signal input. The macros' inputs are met4 pins whose LEF area is
# small (0.06 um2 at run time), so a long met4 stretch into the pin breaks the antenna rule
# even with diodes: 109 of run 13's 114 nets left after routing were SRAM inputs, and all 17
# left at global route in trial 14w. A driver just outside the macro's edge, at the pin, keeps
# that stretch short, and its slew at the pin low. The buffers are not dont_touch: with
# dont_touch, repair_design at global route stopped with RSZ-3006 when it wanted to buffer
# ahead of one (trial 14d). In trial 14d2 timing repair kept all 338 of them.
proc place_sram_drivers {cell offset_um} {
  set block [ord::get_db_block]
  set offset [ord::microns_to_dbu $offset_um]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [point_beside_pin $iterm $offset] bx by
      set sta_pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "place_sram_drivers: no timing pin for [$inst getName]/[$mterm getName]"
      }
      set name "sram_driver_$count"
      insert_buffer -buffer_cell $cell -load_pins [list $sta_pin] \
        -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
  }
  return $count
}
