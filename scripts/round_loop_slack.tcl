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
set sdc_file [setting CHECK_SDC_FUNC $root/constraints/func.sdc]
set extra_sdc [setting CHECK_EXTRA_SDC ""]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set lib_dir [setting CHECK_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
set min_slack [setting LOOP_MIN_SLACK_PS 0]
set state_bits [setting LOOP_STATE_BITS 1600]
set lanes [setting LOOP_LANES ""]
set report_file [setting LOOP_REPORT $root/build/checks/round_loop_slack.rpt]
set ideal_clocks [setting CHECK_IDEAL_CLOCKS 0]

# Each lane's state register is clocked by its own gate, so the gate finds
# the register whatever names synthesis gave the flops.
set gate_regex [setting LOOP_GATE_REGEX {g_lane\\?\[([0-9]+)\\?\][./]u_lane[./]u_state_gate[./]}]

set lines {}
set failures {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL  $text"
}

proc finish {} {
  set trial [expr {$::spef_file eq "estimate" ? ", parasitics estimated from placement" : ""}]
  if {$::ideal_clocks} {
    append trial ", ideal clocks"
  }
  if {[llength $::failures]} {
    say "result FAIL ([llength $::failures] failed$trial)"
  } else {
    say "result PASS[expr {$trial eq "" ? "" : " (trial: [string range $trial 2 end])"}]"
  }
  file mkdir [file dirname $::report_file]
  set out [open $::report_file w]
  puts $out [join $::lines \n]
  close $out
  exit [expr {[llength $::failures] ? 1 : 0}]
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "result FAIL (the check did not finish)"
close $out

say "ROUND LOOP SLACK"
say "database     [shown $odb_file]"
say "parasitics   [shown $spef_file]"
say "constraints  [shown $sdc_file] (mode func)[expr {$extra_sdc ne "" ? " + [lmap file $extra_sdc {shown $file}]" : ""}]"

# INPUTS
# A trial on a placed database may take parasitics estimated from
# placement (CHECK_SPEF=estimate). Its figures are no sign-off figures.
set inputs [list $odb_file $sdc_file {*}$extra_sdc]
if {$spef_file ne "estimate"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input [shown $file]"
  }
}
if {![string is integer -strict $lanes] || $lanes < 1} {
  fail "LOOP_LANES must give the design's lane count, not '$lanes'"
}
if {[llength $failures]} {
  finish
}

# EXCEPTION RECORDING
# Every exception the constraints make is recorded as it is read, sourced
# files included, so that its objects can be held against the loop.
namespace eval ::recorded {
  variable calls {}
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename ::$command ::recorded::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::recorded::calls [list COMMAND [info script] $args]
    set call [linsert $args 0 ::recorded::COMMAND]
    uplevel 1 $call
  }]
}

# DESIGN
# Liberty is read for the threshold voltages that the database uses.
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
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_{211120,220122,220123}.lib*]
      if {[llength $found] != 1} {
        error "no single $group $flavor Liberty file at SS in $lib_dir"
      }
      lappend libs {*}$found
    }
  }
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
  # A trial before clock tree synthesis times with ideal clocks.
  set ::clock_tree_built [expr {!$ideal_clocks}]
  read_sdc $sdc_file
  foreach file $extra_sdc {
    read_sdc $file
  }
} error]} {
  fail "reading the design: $error"
  finish
}
say "corner       SS, [join [lsort [dict keys $flavors]] {, }] cells and SRAM macros ([llength $libs] Liberty files)"

set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
  fail "the constraints define no core_clk"
  finish
}
set period [get_property $clock period]
say "clock        core_clk, period [format %.1f $period] ps"
say "limit        worst setup slack at least $min_slack ps on every lane, no exception on the loop"
sta::redirect_string_begin
report_wns -digits 1
regexp -line {^wns.*$} [sta::redirect_string_end] wns
say "design       $wns"

# LANE STATE REGISTERS
proc clock_sinks {gate_pin} {
  set sinks {}
  set others {}
  set drivers [list $gate_pin]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [$driver net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      } else {
        lappend others $load
      }
    }
  }
  return [list $sinks $others]
}

array set lane_clock_pins {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![regexp $gate_regex $name -> lane]} {
    continue
  }
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lassign [clock_sinks [get_pins $name/GCLK]] sinks others
  lappend lane_clock_pins($lane) {*}$sinks
  foreach other $others {
    fail "lane $lane: state clock reaches [get_full_name $other], which is neither a buffer nor a register"
  }
}
set found [lsort -integer [array names lane_clock_pins]]
set wanted {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend wanted $lane
}
if {$found ne $wanted} {
  fail "state clock gates found for lanes {$found}, LOOP_LANES gives $lanes lanes"
}
if {![llength $found]} {
  finish
}

# LOOP PINS
# A pin is on a lane's loop when it lies in the fanout of the lane's state
# register and in the fanin of its data pins. Disabled arcs are traced too,
# so that a disabled cell on the loop is found.
array set lane_register {}
array set lane_data_pins {}
array set lane_loop {}
array set lane_cells {}
array set lane_refs {}
foreach lane [lsort -integer [array names lane_clock_pins]] {
  set outputs {}
  set lane_data_pins($lane) {}
  foreach clock_pin $lane_clock_pins($lane) {
    set cell [get_cells -of_objects $clock_pin]
    set name [get_full_name $cell]
    set lane_register($lane,$name) 1
    set lane_cells($lane,$name) 1
    set lane_refs($lane,[get_property $cell ref_name]) 1
    lappend lane_data_pins($lane) [get_pins $name/D]
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction==output"]
  }
  set fanin {}
  foreach pin [get_fanin -flat -trace_arcs all -to $lane_data_pins($lane)] {
    dict set fanin [get_full_name $pin] 1
  }
  foreach pin [get_fanout -flat -trace_arcs all -from $outputs] {
    set name [get_full_name $pin]
    if {[dict exists $fanin $name]} {
      set lane_loop($lane,$name) $pin
      set cell [get_cells -of_objects $pin]
      set lane_cells($lane,[get_full_name $cell]) 1
      set lane_refs($lane,[get_property $cell ref_name]) 1
    }
  }
}

# EXCEPTIONS ON THE LOOP
proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[regexp {_p_(\w+)$} $object -> type]} {
      switch -- $type {
        Clock {lappend names clock:[get_name $object]}
        Instance {lappend names cell:[get_full_name $object]}
        Pin {lappend names pin:[get_full_name $object]}
        Port {lappend names port:[get_full_name $object]}
        Net {
          foreach pin [get_pins -quiet -of_objects $object] {
            lappend names pin:[get_full_name $pin]
          }
        }
        LibertyCell {lappend names lib_cell:[get_name $object]}
        default {lappend names other:$object}
      }
      continue
    }
    set found 0
    foreach {kind getter} {clock get_clocks cell get_cells pin get_pins port get_ports} {
      foreach match [$getter -quiet $object] {
        lappend names $kind:[expr {$kind eq "clock" ? [get_name $match] : [get_full_name $match]}]
        set found 1
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      lappend names other:$object
    }
  }
  return $names
}

proc touches_start {lane names} {
  foreach name $names {
    lassign [split $name :] kind
    set object [string range $name [string length $kind:] end]
    switch -- $kind {
      clock { if {$object eq "core_clk"} { return 1 } }
      cell { if {[info exists ::lane_register($lane,$object)]} { return 1 } }
      pin { if {[info exists ::lane_register($lane,[file dirname $object])]} { return 1 } }
      other { return 1 }
    }
  }
  return 0
}

proc touches_loop {lane names} {
  foreach name $names {
    lassign [split $name :] kind
    set object [string range $name [string length $kind:] end]
    switch -- $kind {
      cell { if {[info exists ::lane_cells($lane,$object)]} { return 1 } }
      pin { if {[info exists ::lane_loop($lane,$object)]} { return 1 } }
      lib_cell { if {[info exists ::lane_refs($lane,$object)]} { return 1 } }
      other { return 1 }
    }
  }
  return 0
}

# A lane's loop is covered when every part of an exception that is given
# (from, through, to) can meet the loop. Objects that cannot be resolved
# count as covering, so that nothing unread passes.
array set covering {}
foreach call $::recorded::calls {
  lassign $call command source arguments
  set from {}
  set to {}
  set throughs {}
  set objects {}
  set has_from 0
  set has_to 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    switch -- $argument {
      -from - -rise_from - -fall_from {
        lappend from {*}[lindex $arguments [incr i]]
        set has_from 1
      }
      -to - -rise_to - -fall_to {
        lappend to {*}[lindex $arguments [incr i]]
        set has_to 1
      }
      -through - -rise_through - -fall_through {
        lappend throughs [lindex $arguments [incr i]]
      }
      -comment {
        incr i
      }
      default {
        if {![string match -* $argument]} {
          lappend objects $argument
        }
      }
    }
  }
  foreach lane [lsort -integer [array names lane_clock_pins]] {
    if {$command eq "set_disable_timing"} {
      set hit [expr {[touches_loop $lane [object_names [concat $objects $from $to]]]}]
    } else {
      set hit 1
      if {$has_from && ![touches_start $lane [object_names $from]]} {
        set hit 0
      }
      if {$has_to && ![touches_start $lane [object_names $to]]} {
        set hit 0
      }
      foreach through $throughs {
        if {![touches_loop $lane [object_names $through]]} {
          set hit 0
        }
      }
    }
    if {$hit} {
      lappend covering($lane) "$command in [file tail $source]"
    }
  }
}
if {[array size covering]} {
  say "exceptions   [llength $::recorded::calls] in the constraints, some on a round loop (below)"
} else {
  say "exceptions   [llength $::recorded::calls] in the constraints, none covers a round loop"
}

# CONSTANTS ON THE LOOP
array set constant_pins {}
foreach {key pin} [array get lane_loop] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    lappend constant_pins([lindex [split $key ,] 0]) "[get_full_name $pin]=$value"
  }
}

# SLACK
say [format "%-5s %-9s %-10s %-13s %-10s %s" lane registers "slack (ps)" "edges (ps)" exceptions "worst path"]
foreach lane [lsort -integer [array names lane_clock_pins]] {
  set count [llength $lane_clock_pins($lane)]
  set notes {}
  if {$count != $state_bits} {
    lappend notes "$count state registers, expected $state_bits"
  }
  if {[info exists covering($lane)]} {
    lappend notes "covered by [join $covering($lane) {, }]"
  }
  if {[info exists constant_pins($lane)]} {
    lappend notes "[llength $constant_pins($lane)] loop pins held constant ([join [lrange $constant_pins($lane) 0 2] {, }])"
  }

  set path_ends [find_timing_paths -from $lane_clock_pins($lane) -to $lane_data_pins($lane) -path_delay max -group_path_count 1]
  if {![llength $path_ends]} {
    fail "lane $lane: no constrained path from the state register to itself"
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {[$path_end is_path_delay]} {
    lappend notes "timed by set_max_delay"
  }
  if {[$path_end is_unconstrained]} {
    lappend notes "unconstrained"
  }

  sta::redirect_string_begin
  report_checks -from $lane_clock_pins($lane) -to $lane_data_pins($lane) -path_delay max -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  set edges [regexp -all -line -inline {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock core_clk \(rise edge\)} $text]
  if {[llength $edges] != 4} {
    lappend notes "launch and capture edges not found in the path report"
    set edge_text "?"
  } else {
    set launch [lindex $edges 1]
    set capture [lindex $edges 3]
    set edge_text "[format %.0f $launch] -> [format %.0f $capture]"
    if {abs($capture - $launch - $period) > 0.5} {
      lappend notes "capture edge is not one period after launch"
    }
  }
  set start ?
  set end ?
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end

  set exception_text [expr {[info exists covering($lane)] ? "yes" : "none"}]
  say [format "%-5s %-9d %-10s %-13s %-10s %s -> %s" $lane $count [format %+.1f $slack] $edge_text $exception_text $start $end]
  foreach line [split [string trim $text] \n] {
    lappend ::lines "      $line"
  }
  if {$slack < $min_slack} {
    lappend notes "slack [format %.1f $slack] ps below $min_slack ps"
  }
  foreach note $notes {
    fail "lane $lane: $note"
  }
}

finish
