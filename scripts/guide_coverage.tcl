# Routing demand of a global route, read from the guides that it stores in the database: for
# each layer and each square tile, the guides' area in the tile divided by the tile's area, that
# is the mean number of nets whose guides cover a point of the tile. Prints the densest tiles of
# each layer, for comparing placements at global route. A measurement, not a check.
#   GUIDE_ODB   database with global-route guides (7_grt.odb or later)
#   GUIDE_TILE  tile edge in um (25 by default)
#   GUIDE_TOP   tiles listed for each layer (12 by default)
#   GUIDE_CSV   optional file for every tile: x_um,y_um,layer,coverage
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set odb $::env(GUIDE_ODB)
foreach lef [glob -nocomplain [file dirname $odb]/sram/*.lef] {
  read_lef $lef
}
read_db $odb
set tile_um [expr {[info exists ::env(GUIDE_TILE)] ? $::env(GUIDE_TILE) : 25}]
set top [expr {[info exists ::env(GUIDE_TOP)] ? $::env(GUIDE_TOP) : 12}]
set tile [ord::microns_to_dbu $tile_um]

set block [ord::get_db_block]
array set cover {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set tx [expr {$x0 / $tile}]} {$tx * $tile < $x1} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty * $tile < $y1} {incr ty} {
        set dx [expr {min($x1, ($tx + 1) * $tile) - max($x0, $tx * $tile)}]
        set dy [expr {min($y1, ($ty + 1) * $tile) - max($y0, $ty * $tile)}]
        if {$dx <= 0 || $dy <= 0} {
          continue
        }
        set key $layer,$tx,$ty
        if {![info exists cover($key)]} {
          set cover($key) 0.0
        }
        set cover($key) [expr {$cover($key) + double($dx) * $dy}]
      }
    }
  }
}
if {$guides == 0} {
  error "guide_coverage: $odb holds no global-route guides"
}
set area [expr {double($tile) * $tile}]
set rows {}
foreach key [array names cover] {
  lassign [split $key ,] layer tx ty
  lappend rows [list $layer [expr {$tx * $tile_um}] [expr {$ty * $tile_um}] [expr {$cover($key) / $area}]]
}
puts "guide_coverage: $guides guides, tiles of $tile_um um"
foreach layer [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set mine [lsort -real -decreasing -index 3 [lsearch -all -inline -index 0 $rows $layer]]
  set line [lmap row [lrange $mine 0 [expr {$top - 1}]] {format "(%g,%g) %.1f" {*}[lrange $row 1 3]}]
  puts "$layer [llength $mine] tiles, densest: [join $line {, }]"
}
if {[info exists ::env(GUIDE_CSV)]} {
  set handle [open $::env(GUIDE_CSV) w]
  puts $handle "x_um,y_um,layer,coverage"
  foreach row $rows {
    lassign $row layer x y value
    puts $handle [format "%g,%g,%s,%.3f" $x $y $layer $value]
  }
  close $handle
}
