# LANE REGIONS
# Left to itself the placer stacked the two lanes over the west half, so the
# message crossed lane 0 to reach lane 1. Each lane's registers, clock gates
# and the logic that feeds them alone are kept in a region of their own
# (LANE_REGIONS, one box in um per lane), side by side above the loader.
# The fence tracker, which the placer pulled into the north band, 60 to 160
# um from its pins, gets one at the west edge beside them (FENCE_REGION).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes $::env(LANE_REGIONS)
set lanes [expr {[llength $boxes] / 4}]
if {$lanes < 1 || [llength $boxes] != 4 * $lanes} {
  error "lane regions: LANE_REGIONS needs four numbers a lane, got '$boxes'"
}

set fence_box {}
if {[info exists ::env(FENCE_REGION)]} {
  set fence_box $::env(FENCE_REGION)
  if {[llength $fence_box] != 4} {
    error "lane regions: FENCE_REGION needs four numbers, got '$fence_box'"
  }
}

proc ::is_sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match {SDF*} $name] || [string match {DFF*} $name]
                || [string match {DLL*} $name] || [string match {ICG*} $name]}]
}

# Owners
# A register or clock gate belongs to the lane in its name, or to the fence
# tracker, anything else sequential to no region. A combinational cell
# belongs to a region when every register or output port it reaches is that
# region's, the fence ports being the tracker's.
set owners [dict create]
set stack {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![::is_sequential $master]} {
    continue
  }
  set owner other
  if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    set owner $lane
  } elseif {[llength $fence_box] && [string match u_fence_tracker.* [$inst getName]]} {
    set owner fence
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA}} {
      lappend stack [list [$iterm getNet] $owner]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set owner other
    if {[llength $fence_box] && [string match fence_* [$bterm getName]]} {
      set owner fence
    }
    lappend stack [list [$bterm getNet] $owner]
  }
}
while {[llength $stack]} {
  lassign [lindex $stack end] net owner
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::is_sequential [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $owners $name] && $owner in [dict get $owners $name]} {
      continue
    }
    dict lappend owners $name $owner
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend stack [list [$input getNet] $owner]
      }
    }
  }
}

# Regions
set regions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend regions $lane lane_$lane [lrange $boxes [expr {4 * $lane}] [expr {4 * $lane + 3}]]
}
if {[llength $fence_box]} {
  lappend regions fence fence_tracker $fence_box
}
foreach {owner name box} $regions {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  # The global placer places a region's groups, not its instances.
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set master [$inst getMaster]
    if {[::is_sequential $master]} {
      if {$owner eq "fence"} {
        set mine [string match u_fence_tracker.* $inst_name]
      } else {
        set mine [regexp [format {g_lane\\?\[%d\\?\]} $owner] $inst_name]
      }
    } else {
      set mine [expr {[dict exists $owners $inst_name] && [dict get $owners $inst_name] eq $owner}]
    }
    if {!$mine} {
      continue
    }
    $region addInst $inst
    $group addInst $inst
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {$count == 0} {
    error "lane regions: no cells for $name"
  }
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "lane regions: %s, %d cells of %.0f um2 in %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" \
    $name $count $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 [expr {100.0 * $area / $region_area}]]
}
