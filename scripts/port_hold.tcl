set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths from the checkout root
proc shown {path} {
  set full [file join [pwd] $path]
  if {[string first $::root/ $full] == 0} {
    return [string range $full [string length $::root/] end]
  }
  return $path
}

set results [setting FLOW_RESULTS $root/build/flow/results/asap7/loddon_itr/base]
set odb_file [setting CHECK_ODB $results/6_final.odb]
set spef_file [setting CHECK_SPEF $results/6_final.spef]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set lib_dir [setting CHECK_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
set mode [setting PORT_MODE func]
set corner [setting PORT_CORNER FF]
set floor_ps [setting PORT_HOLD_MIN_PS 10]
set report_file [setting PORT_REPORT $root/build/checks/port_hold_${mode}_$corner.rpt]
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc finish {result} {
  say "result $result"
  close $::report
  exit [expr {$result ne "PASS"}]
}

say "PORT HOLD SLACK"
say "database     [shown $odb_file]"
say "parasitics   [shown $spef_file]"
say "mode         $mode, corner $corner, floor $floor_ps ps"

# DESIGN AND CORNER
if {[catch {
  read_db $odb_file
  set libs {}
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_{211120,220122,220123}.lib*]
      if {[llength $found] != 1} {
        error "no single $group $flavor Liberty file at $corner in $lib_dir"
      }
      lappend libs {*}$found
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x64} {
    lappend libs $lib_dir/$macro.lib
  }
  source $flow_home/platforms/asap7/liberty_suppressions.tcl
  foreach lib $libs {
    read_liberty $lib
  }
  if {$spef_file eq "estimate"} {
    set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
    source $root/flow/parasitics.tcl
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc
} error]} {
  say "FAIL  reading the design: $error"
  finish FAIL
}

# INPUT PORTS
# Clock ports, ports held by case analysis and the reset ports, whose hold
# check is void, start no hold path and are left out.
set judged 0
set short {}
set groups [dict create]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_en|scan_mode)$} $name]} {
    continue
  }
  set path [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $path]} {
    continue
  }
  set slack_ps [expr {[get_property [lindex $path 0] slack] * 1.0}]
  incr judged
  regsub {\[[0-9]+\]$} $name {} group
  if {![dict exists $groups $group] || $slack_ps < [lindex [dict get $groups $group] 0]} {
    dict set groups $group [list $slack_ps $name [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
  if {$slack_ps < $floor_ps} {
    lappend short [list $slack_ps $name]
  }
}
if {$judged == 0} {
  say "FAIL  no input port starts a hold path"
  finish FAIL
}

say ""
say [format "%-24s %10s  %-26s %s" "port group" "slack ps" "worst port" "endpoint"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] slack_ps name endpoint
  say [format "%-24s %10.1f  %-26s %s" $group $slack_ps $name $endpoint]
}
say ""
say "ports judged $judged, under $floor_ps ps: [llength $short]"
foreach entry [lsort -real -index 0 $short] {
  say [format "FAIL  %-26s %8.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
finish [expr {[llength $short] ? "FAIL" : "PASS"}]
