set root [file normalize [file join [file dirname [info script]] ..]]

# Paths from the checkout root
proc shown {path} {
  set full [file join [pwd] $path]
  if {[string first $::root/ $full] == 0} {
    return [string range $full [string length $::root/] end]
  }
  return $path
}

if {![info exists ::env(DENSITY_ODB)] || ![file exists $::env(DENSITY_ODB)]} {
  puts stderr "mouth_density: no database (DENSITY_ODB)"
  exit 1
}
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set south {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    if {[$box yMin] == [$core yMin]} {
      lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $south] < 2} {
  puts stderr "mouth_density: fewer than two macros on the core's bottom edge"
  exit 1
}

# MOUTH BANDS
# The band above each gap between the south macros, as flow/mouths.tcl pads
# it: 3 um beyond each macro edge and 17 um above the macros' top.
set south [lsort -integer -index 0 $south]
set bands {}
for {set i 1} {$i < [llength $south]} {incr i} {
  set x0 [expr {[lindex $south [expr {$i - 1}] 1] - 3 * $dbu}]
  set x1 [expr {[lindex $south $i 0] + 3 * $dbu}]
  set y0 [lindex $south $i 2]
  lappend bands [list "mouth $i" $x0 $y0 $x1 [expr {$y0 + 17 * $dbu}]]
}

proc kind {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[string match TAPCELL* $cell]} { return tap }
  if {[string match hold* $name]} { return hold }
  if {[string match SDF* $cell] || [string match DFF* $cell] || [string match DLL* $cell] || [string match ICG* $cell]} { return register }
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match cts* $name]} { return clock }
  if {[string match BUF* $cell] || [string match HB* $cell]} { return buffer }
  return logic
}

set total 0.0
foreach band $bands { dict set area [lindex $band 0] 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} { continue }
  if {[string match *FILL* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
  set box [$inst getBBox]
  set a [expr {double([$box getDX]) * [$box getDY]}]
  set total [expr {$total + $a}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach band $bands {
    lassign $band name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set area $name [expr {[dict get $area $name] + $a}]
      set k [kind $inst $master]
      dict incr count "$name $k"
      # Bit indices go, generate indices stay, so that each lane is a group.
      if {$k eq "register"} {
        set parts {}
        foreach part [split [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] .] {
          if {![string match g_* $part]} {
            set part [regsub -all {\[[0-9]+\]} $part {}]
          }
          lappend parts $part
        }
        dict incr groups "$name [join $parts .]"
      }
      break
    }
  }
}
set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
puts "CHANNEL-MOUTH DENSITY"
puts "database     [shown $::env(DENSITY_ODB)]"
puts "core         [format %.1f [expr {100 * $total / $free}]]% cell area of the free core area (cells without fill and decap)"
foreach band $bands {
  lassign $band name x0 y0 x1 y1
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set line [format "%-12s x %.1f to %.1f, y %.1f to %.1f um: %.1f%% cell area;" $name \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {100 * [dict get $area $name] / $box_area}]]
  foreach k {register logic buffer clock hold tap} {
    if {[dict exists $count "$name $k"]} { append line " $k [dict get $count "$name $k"]" }
  }
  puts $line
  set top {}
  if {[info exists groups]} {
    dict for {key n} $groups {
      if {[string match "$name *" $key]} { lappend top [list [string range $key [string length "$name "] end] $n] }
    }
  }
  set top [lrange [lsort -integer -decreasing -index 1 $top] 0 2]
  puts "             largest register groups: [join [lmap g $top {format "%s %d" {*}$g}] {, }]"
}
