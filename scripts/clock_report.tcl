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
set extra_sdc [setting CHECK_EXTRA_SDC ""]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set lib_dir [setting CHECK_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
set modes [setting CLOCK_MODES "func shift"]
set corners [setting CLOCK_CORNERS "SS FF TT"]
set matched_corners [setting CLOCK_MATCH_CORNERS "SS FF"]
set match_ps [setting CLOCK_MATCH_PS 30]
set report_file [setting CLOCK_REPORT $root/build/checks/clock_report.rpt]
set work [file join [file dirname $report_file] clocks]
set clocks {core_clk cfg_clk}

# ONE MODE AND CORNER
# The report runs one openroad session for each mode and corner, because
# several corners in one session mix a generated clock's latencies. Each
# session writes a table that the report then reads.
if {[info exists ::env(CLOCK_RUN)]} {
  lassign $::env(CLOCK_RUN) mode corner
  set table [open $::env(CLOCK_TABLE) w]

  proc row {args} {
    puts $::table [join $args \t]
  }

  # Clock-path slew limits, case analysis and source latencies are recorded
  # as the constraints are read.
  namespace eval ::recorded {
    variable calls {}
  }
  foreach command {set_max_transition set_case_analysis set_clock_latency} {
    rename ::$command ::recorded::$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::recorded::calls [list COMMAND $args]
      set call [linsert $args 0 ::recorded::COMMAND]
      uplevel 1 $call
    }]
  }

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
    if {$spef_file eq "estimate"} {
      set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
      source $root/flow/parasitics.tcl
      estimate_parasitics -placement
    } else {
      read_spef $spef_file
    }
    set ::clock_tree_built 1
    read_sdc [setting CHECK_SDC_[string toupper $mode] $root/constraints/$mode.sdc]
    foreach file $extra_sdc {
      read_sdc $file
    }
  } error]} {
    row error "reading the design: $error"
    close $table
    exit 1
  }

  # Limits and latencies
  set source_latency {}
  foreach call $::recorded::calls {
    lassign $call command arguments
    set value ""
    set objects {}
    set flags {}
    foreach argument $arguments {
      if {[string match -* $argument]} {
        lappend flags $argument
      } elseif {$value eq "" && [string is double -strict $argument]} {
        set value $argument
      } else {
        lappend objects {*}$argument
      }
    }
    set names {}
    foreach object $objects {
      if {[regexp {_p_Clock$} $object]} {
        lappend names [get_name $object]
      } elseif {[regexp {_p_(Port|Pin)$} $object]} {
        lappend names [get_full_name $object]
      } else {
        lappend names $object
      }
    }
    switch -- $command {
      set_max_transition {
        if {"-clock_path" in $flags} {
          foreach name $names {
            row limit $name $value
          }
        }
      }
      set_clock_latency {
        if {"-source" in $flags} {
          foreach name $names {
            dict set source_latency $name $value
          }
        }
      }
      set_case_analysis {
        # OpenSTA passes no clock edge through a clock gate whose enable or
        # test enable is held at 1, and the gated registers would drop out.
        # The constant does not change the tree's delay, so it is lifted.
        if {$value eq "1" && "scan_en" in $names} {
          unset_case_analysis [get_ports scan_en]
          row note "case analysis scan_en = 1 lifted, so that clock edges pass the clock gates in OpenSTA"
        }
      }
    }
  }

  # Sinks: register clock pins and SRAM clock pins
  sta::redirect_string_begin
  report_wns
  sta::redirect_string_end
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory] || [string match fakeram* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }
  set sinks [dict values $sinks]
  foreach clock $clocks {
    set late($clock) {}
    set sram($clock) {}
  }
  set unclocked {}
  foreach pin $sinks {
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![llength $names] || ![string is double -strict $max] || abs($max) > 1e20} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    foreach name $names {
      if {$name in $clocks} {
        lappend late($name) [list $max $min [get_full_name $pin]]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend sram($name) $max
        }
      }
    }
  }
  foreach clock $clocks {
    set values [lsort -real -index 0 $late($clock)]
    set count [llength $values]
    if {!$count} {
      row sinks $clock 0
      continue
    }
    set sum 0.0
    set early_sum 0.0
    foreach value $values {
      set sum [expr {$sum + [lindex $value 0]}]
      set early_sum [expr {$early_sum + [lindex $value 1]}]
    }
    lassign [lindex $values 0] first_max - first_pin
    lassign [lindex $values end] last_max - last_pin
    set latency [expr {[dict exists $source_latency $clock] ? [dict get $source_latency $clock] : 0}]
    row sinks $clock $count [expr {$sum / $count}] [expr {$early_sum / $count}] $first_max $last_max $first_pin $last_pin $latency
    if {[llength $sram($clock)]} {
      set values [lsort -real $sram($clock)]
      row srams $clock [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
    }
  }
  row unclocked [llength $unclocked] {*}[lrange $unclocked 0 9]

  # Clock tree pins
  # Every pin from the clock port to the sinks: buffers, inverters, gates,
  # multiplexers and the sink pins themselves.
  foreach clock $clocks {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
      row error "the constraints define no $clock"
      continue
    }
    set tree {}
    set drivers [$object sources]
    set seen {}
    while {[llength $drivers]} {
      set driver [lindex $drivers 0]
      set drivers [lrange $drivers 1 end]
      if {[dict exists $seen [get_full_name $driver]]} {
        continue
      }
      dict set seen [get_full_name $driver] 1
      set loads {}
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load]} {
          lappend loads $pin
        }
      }
      $connected finish
      foreach load $loads {
        set cell [get_cells -of_objects $load]
        set reference [get_property $cell ref_name]
        lappend tree $load
        if {[get_property $load is_register_clock] || [get_property $cell is_memory] || [string match fakeram* $reference]} {
          continue
        }
        if {[regexp {^ICG} $reference] && [$load port_name] ne "CLK"} {
          continue
        }
        if {[regexp {^(BUF|INV|CKINV|HB|ICG|MUX|AND|OR|NAND|NOR|XOR|XNOR)} $reference]} {
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            lappend tree $output
            lappend drivers $output
          }
        } else {
          row other $clock [get_full_name $load] $reference
        }
      }
    }
    set worst 0
    set worst_pin ""
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        row noslew $clock [get_full_name $pin]
        continue
      }
      row slew $clock [get_full_name $pin] $slew
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    row tree $clock [llength $tree] $worst $worst_pin
  }
  close $table
  exit 0
}

# REPORT
set lines {}
set failures {}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "result FAIL (the check did not finish)"
close $out

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL  $text"
}

say "CLOCK REPORT"
say "database     [shown $odb_file]"
say "parasitics   [shown $spef_file]"
foreach mode $modes {
  say "constraints  [shown [setting CHECK_SDC_[string toupper $mode] $root/constraints/$mode.sdc]] (mode $mode)"
}
if {$extra_sdc ne ""} {
  say "added        [lmap file $extra_sdc {shown $file}]"
}
say "arrival      late (max) arrival of the rising edge at register and SRAM clock pins, in ps from the ideal edge;"
say "             early is the mean early (min) arrival, insertion the latest arrival less any source latency"
say "limit        cfg_clk mean arrival within $match_ps ps of core_clk's at [join $matched_corners { and }]; clock-path slew within the constraints' set_max_transition -clock_path"

# A trial on a placed database may take parasitics estimated from
# placement (CHECK_SPEF=estimate). Its figures are no sign-off figures.
set inputs [list $odb_file {*}$extra_sdc]
if {$spef_file ne "estimate"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input [shown $file]"
  }
}
foreach mode $modes {
  set sdc [setting CHECK_SDC_[string toupper $mode] $root/constraints/$mode.sdc]
  if {![file readable $sdc]} {
    fail "missing input [shown $sdc]"
  }
}
if {[llength $failures]} {
  set modes {}
}
file mkdir $work

array set sinks {}
array set srams {}
array set limits {}
array set trees {}
array set slews {}
foreach mode $modes {
  foreach corner $corners {
    set table_file $work/${mode}_$corner.tsv
    file delete $table_file
    set ::env(CLOCK_RUN) "$mode $corner"
    set ::env(CLOCK_TABLE) $table_file
    set log $work/${mode}_$corner.log
    if {[catch {exec openroad -exit -no_init -no_splash -threads [setting CHECK_THREADS 4] $script >& $log} error]} {
      fail "$mode $corner: session failed, see [shown $log]"
    }
    unset ::env(CLOCK_RUN)
    if {![file readable $table_file]} {
      fail "$mode $corner: no table written"
      continue
    }
    set input [open $table_file]
    set rows [split [string trim [read $input]] \n]
    close $input
    foreach line $rows {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        sinks {
          set sinks($mode,$corner,[lindex $fields 1]) [lrange $fields 2 end]
        }
        limit {
          lappend limits($mode,[lindex $fields 1]) [lindex $fields 2]
        }
        srams {
          set srams($mode,$corner,[lindex $fields 1]) [lrange $fields 2 end]
        }
        slew {
          lassign $fields - clock pin slew
          lappend slews($mode,$corner,$clock) [list $pin $slew]
        }
        tree {
          set trees($mode,$corner,[lindex $fields 1]) [lrange $fields 2 end]
        }
        unclocked {
          if {[lindex $fields 1] > 0} {
            fail "$mode $corner: [lindex $fields 1] register or SRAM clock pins see no clock ([join [lrange $fields 2 4] {, }])"
          }
        }
        other {
          fail "$mode $corner: [lindex $fields 1] reaches [lindex $fields 2] ([lindex $fields 3]), which the tree walk does not pass"
        }
        noslew {
          fail "$mode $corner: no slew at [lindex $fields 2]"
        }
        note {
          say "note         $mode $corner: [lindex $fields 1]"
        }
        error {
          fail "$mode $corner: [lindex $fields 1]"
        }
        default {
          fail "$mode $corner: unread line '$line' in [shown $table_file]"
        }
      }
    }
  }
}

# ARRIVALS
say ""
say [format "%-6s %-7s %-9s %7s %9s %9s %9s %9s %9s %9s" mode corner clock sinks "min" "mean" "max" skew "early" "insertion"]
foreach mode $modes {
  foreach corner $corners {
    foreach clock $clocks {
      if {![info exists sinks($mode,$corner,$clock)]} {
        fail "$mode $corner: no arrivals for $clock"
        continue
      }
      lassign $sinks($mode,$corner,$clock) count mean early_mean min max min_pin max_pin latency
      if {$count == 0} {
        fail "$mode $corner: $clock reaches no register or SRAM clock pin"
        continue
      }
      say [format "%-6s %-7s %-9s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner $clock $count $min $mean $max [expr {$max - $min}] $early_mean [expr {$max - $latency}]]
      lappend ::lines [format "%-6s %-7s %-9s latest %s, earliest %s" "" "" "" $max_pin $min_pin]
      if {[info exists srams($mode,$corner,$clock)]} {
        lassign $srams($mode,$corner,$clock) count min mean max
        say [format "%-6s %-7s %-9s %7d %9.1f %9.1f %9.1f %9.1f   (SRAM clock pins among them)" "" "" "" $count $min $mean $max [expr {$max - $min}]]
      }
    }
    if {$corner in $matched_corners && [info exists sinks($mode,$corner,core_clk)] && [info exists sinks($mode,$corner,cfg_clk)]} {
      set core [lindex $sinks($mode,$corner,core_clk) 1]
      set cfg [lindex $sinks($mode,$corner,cfg_clk) 1]
      set core_early [lindex $sinks($mode,$corner,core_clk) 2]
      set cfg_early [lindex $sinks($mode,$corner,cfg_clk) 2]
      if {[string is double -strict $core] && [string is double -strict $cfg]} {
        set difference [expr {$cfg - $core}]
        set early_difference [expr {$cfg_early - $core_early}]
        say [format "%-6s %-7s cfg_clk mean arrival %+.1f ps from core_clk's (early %+.1f ps), limit %s ps" $mode $corner $difference $early_difference $match_ps]
        if {abs($difference) > $match_ps || abs($early_difference) > $match_ps} {
          fail "$mode $corner: cfg_clk mean arrival [format %+.1f $difference] ps (early [format %+.1f $early_difference] ps) from core_clk's, limit $match_ps ps"
        }
      }
    }
  }
}

# CLOCK TREE SLEW
say ""
say [format "%-6s %-7s %-9s %7s %10s %10s  %s" mode corner clock pins "max slew" limit "worst pin"]
foreach mode $modes {
  foreach corner $corners {
    foreach clock $clocks {
      if {![info exists trees($mode,$corner,$clock)]} {
        continue
      }
      lassign $trees($mode,$corner,$clock) count worst worst_pin
      set limit ""
      if {[info exists limits($mode,$clock)]} {
        set limit [tcl::mathfunc::min {*}$limits($mode,$clock)]
      }
      say [format "%-6s %-7s %-9s %7d %10.1f %10s  %s" $mode $corner $clock $count $worst [expr {$limit eq "" ? "none" : $limit}] $worst_pin]
      if {$limit eq ""} {
        continue
      }
      set over 0
      foreach entry [expr {[info exists slews($mode,$corner,$clock)] ? $slews($mode,$corner,$clock) : {}}] {
        lassign $entry pin slew
        if {$slew > $limit} {
          incr over
          if {$over <= 20} {
            fail "$mode $corner: $clock slew [format %.1f $slew] ps at $pin, limit $limit ps"
          }
        }
      }
      if {$over > 20} {
        fail "$mode $corner: $clock slew over $limit ps at [expr {$over - 20}] more pins"
      }
    }
  }
}
if {![array size limits]} {
  say "note         the constraints set no set_max_transition -clock_path, so clock slew is reported only"
}

say ""
set trial [expr {$spef_file eq "estimate" ? ", parasitics estimated from placement" : ""}]
if {[llength $failures]} {
  say "result FAIL ([llength $failures] failed$trial)"
} else {
  say "result PASS[expr {$trial eq "" ? "" : " (trial: [string range $trial 2 end])"}]"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
exit [expr {[llength $failures] ? 1 : 0}]
