# PLACEMENT CHECKS
# The run stops here on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
set block [ord::get_db_block]
set failures {}
set async_ports {core_rst_n cfg_rst_n}

# Constraints
sta::with_output_to_variable sdc_log {
  read_sdc $::env(PROJECT_FLOW)/flow.sdc
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|Error|not found} $line]} {
    lappend failures "constraints: [string trim $line]"
  }
}

sta::with_output_to_variable setup_log {
  check_setup -verbose
}
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {[string match "*input ports missing set_input_delay*" $section] && $name in $async_ports} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    set bounded [find_timing_paths -from [get_ports $async_ports] -to [get_pins -quiet $name] -path_delay max]
    if {[llength $bounded]} {
      continue
    }
  }
  lappend failures "check_setup: $section: $name"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient], so its pins face away from the logic"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 6} {
  lappend failures "expected 6 SRAM macros, found [llength $macros]"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/3_3_place_gp-checks-failed.odb
  foreach failure [lrange $failures 0 49] {
    puts "FAILED $failure"
  }
  error "placement checks: [llength $failures] failures"
}
puts "placement checks passed"
