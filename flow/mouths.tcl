# CHANNEL MOUTHS
# The first rows above the channels between the south macros were packed to
# full density, and the router's last violations stayed there for passes.
# Cells whose centre lies in the 17 um above a channel get a site of padding
# on each side before the tree's detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
    lappend south [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set south [lsort -integer -index 0 $south]
set mouths {}
for {set index 1} {$index < [llength $south]} {incr index} {
  set x0 [expr {[lindex $south [expr {$index - 1}] 1] - 3 * $dbu}]
  set x1 [expr {[lindex $south $index 0] + 3 * $dbu}]
  set y0 [lindex $south $index 2]
  lappend mouths [list $x0 $y0 $x1 [expr {$y0 + 17 * $dbu}]]
}
set padded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach mouth $mouths {
    lassign $mouth x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend padded [sta::find_instance [$inst getName]]
      break
    }
  }
}
set_placement_padding -instances $padded -left 1 -right 1
puts "cts: [llength $padded] cells in the channel mouths padded by a site each side"
