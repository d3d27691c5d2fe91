set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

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
set modes [setting EXCERPT_MODES "func shift"]
set out_dir [setting EXCERPT_DIR $root/build/excerpts]
set work $out_dir/work

# Setup is read at the slow corner and hold at the fast one.
set checks {SS max setup FF min hold}

# ONE MODE AND CORNER
# Each mode and corner is timed in an openroad session of its own, as the
# clock report does, so that a generated clock's latency never mixes corners.
if {[info exists ::env(EXCERPT_RUN)]} {
  lassign $::env(EXCERPT_RUN) mode corner delay check
  set report_file $out_dir/${mode}_$corner.rpt
  set table [open $work/${mode}_$corner.tsv w]

  if {[catch {
    read_db $odb_file
    set flavors {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
          dict set flavors [dict get {SL SLVT L LVT R RVT} $flavor] 1
        }
      }
    }
    set libs {}
    foreach flavor [lsort [dict keys $flavors]] {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_{211120,220122,220123}.lib*]
        if {[llength $found] != 1} {
          error "no single $group $flavor Liberty file at $corner in $lib_dir"
        }
        lappend libs {*}$found
      }
    }
    # The SRAM macros have a typical view only, which serves every corner.
    foreach macro {fakeram7_64x256 fakeram_256x64} {
      if {![file readable $lib_dir/$macro.lib]} {
        error "no Liberty file for $macro in $lib_dir"
      }
      lappend libs $lib_dir/$macro.lib
    }
    source $flow_home/platforms/asap7/liberty_suppressions.tcl
    foreach lib $libs {
      read_liberty $lib
    }
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc [setting CHECK_SDC_[string toupper $mode] $root/constraints/$mode.sdc]
  } error]} {
    puts $table "error\treading the design: $error"
    close $table
    exit 1
  }

  # Worst path of each group
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 1
  set text [sta::redirect_string_end]

  set report [open $report_file w]
  puts $report "$mode mode, $corner corner, $check: worst path of each path group"
  puts $report "database     [shown $odb_file]"
  puts $report "parasitics   [shown $spef_file]"
  puts $report "constraints  [shown [setting CHECK_SDC_[string toupper $mode] $root/constraints/$mode.sdc]]"
  puts $report "liberty      [llength $libs] files at $corner, [join [lsort [dict keys $flavors]] {, }] and the SRAM macros"
  puts $report ""
  puts $report [string trim $text]
  close $report

  set starts [regexp -all -inline -indices -line {^Startpoint:} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set first [lindex $starts $i 0]
    set last [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]
    set section [string range $text $first $last]
    set start ?
    set end ?
    set group ?
    set slack ?
    regexp -line {^Startpoint: (\S+)} $section -> start
    regexp -line {^Endpoint: (\S+)} $section -> end
    regexp -line {^Path Group: (.+)$} $section -> group
    regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $section -> slack
    if {"?" in [list $start $end $group $slack]} {
      puts $table "error\tunparsed path $i in the $mode $corner report"
      continue
    }
    puts $table [join [list path [string trim $group] $slack $start $end] \t]
  }
  close $table
  exit 0
}

# SUMMARY
set lines {}
set failures {}
file mkdir $work
set summary_file $out_dir/summary.rpt
set out [open $summary_file w]
puts $out "result FAIL (the excerpts did not finish)"
close $out

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL  $text"
}

say "PATH EXCERPTS"
say "database     [shown $odb_file]"
say "parasitics   [shown $spef_file]"
set inputs [list $odb_file $spef_file]
foreach mode $modes {
  set sdc [setting CHECK_SDC_[string toupper $mode] $root/constraints/$mode.sdc]
  say "constraints  [shown $sdc] (mode $mode)"
  lappend inputs $sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input [shown $file]"
  }
}
if {[llength $failures]} {
  set modes {}
}

set rows {}
foreach mode $modes {
  foreach {corner delay check} $checks {
    set table_file $work/${mode}_$corner.tsv
    set report_file $out_dir/${mode}_$corner.rpt
    file delete $table_file $report_file
    set ::env(EXCERPT_RUN) [list $mode $corner $delay $check]
    set log $work/${mode}_$corner.log
    if {[catch {exec openroad -exit -no_init -no_splash -threads [setting CHECK_THREADS 4] $script >& $log} error]} {
      fail "$mode $corner: session failed, see [shown $log]"
    }
    unset ::env(EXCERPT_RUN)
    if {![file readable $table_file]} {
      fail "$mode $corner: no table written"
      continue
    }
    set input [open $table_file]
    set entries [split [string trim [read $input]] \n]
    close $input
    set paths 0
    foreach line $entries {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        path {
          lassign $fields - group slack start end
          lappend rows [list $group $mode $corner $check $slack $end]
          incr paths
        }
        error {
          fail "$mode $corner: [lindex $fields 1]"
        }
        "" {}
        default {
          fail "$mode $corner: unread line '$line' in [shown $table_file]"
        }
      }
    }
    if {!$paths} {
      fail "$mode $corner: the $check report holds no path"
    }
    if {![file readable $report_file] || [file size $report_file] == 0} {
      fail "$mode $corner: empty report [shown $report_file]"
    }
  }
}

say ""
say [format "%-12s %-6s %-6s %-6s %12s  %s" group mode corner check "slack (ps)" endpoint]
foreach row $rows {
  lassign $row group mode corner check slack end
  say [format "%-12s %-6s %-6s %-6s %12s  %s" $group $mode $corner $check $slack $end]
}
say ""
if {[llength $failures]} {
  say "result FAIL ([llength $failures] failed)"
} else {
  say "result PASS ([llength $rows] paths in [expr {2 * [llength $modes]}] reports)"
}
set out [open $summary_file w]
puts $out [join $lines \n]
close $out
exit [expr {[llength $failures] ? 1 : 0}]
