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
set mode [setting ARRIVAL_MODE func]
set corner [setting ARRIVAL_CORNER FF]
set report_file [setting ARRIVAL_REPORT $root/build/checks/port_arrival_${mode}_$corner.rpt]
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

say "PORT REGISTER ARRIVALS"
say "database     [shown $odb_file]"
say "parasitics   [shown $spef_file]"
say "mode         $mode, corner $corner"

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
} error]} {
  say "FAIL  reading the design: $error"
  finish FAIL
}

# PORT REGISTERS
# Registers that capture an input port through logic, and those that drive
# an output port. Clocks, resets and the test controls are left out.
proc sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name] || [string match ICG* $name]}]
}

proc port_registers {direction} {
  set skip {core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_mode}
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne $direction || [$bterm getName] in $skip || [$bterm getNet] eq "NULL"} {
      continue
    }
    set stack [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set forward [expr {$direction eq "INPUT"}]
        if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        if {[sequential [$inst getMaster]]} {
          if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
            # The timer's names carry no escapes.
            dict set found [string map {\\ {}} [$inst getName]] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL"} {
            continue
          }
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            lappend stack [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set inputs [port_registers INPUT]
set outputs [port_registers OUTPUT]
if {![dict size $inputs] || ![dict size $outputs]} {
  say "FAIL  no port register found ([dict size $inputs] input, [dict size $outputs] output)"
  finish FAIL
}

# ARRIVALS
# With the constraints as sign-off reads them, or with ARRIVAL_DRIVERS=0
# the port drivers left off (an ideal edge at the clock ports).
set drivers [setting ARRIVAL_DRIVERS 1]
set ::port_drivers $drivers
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/$mode.sdc} error]} {
  say "FAIL  reading the constraints: $error"
  finish FAIL
}
say "drivers      [expr {$drivers ? "BUFx4 on every input port (sign-off)" : "none (an ideal edge at the ports)"}]"
say ""
say [format "%-9s %-22s %6s %9s %9s %9s %9s" clock registers count "mean ps" "vs mean" "earliest" "latest"]
set means [dict create]
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins clock_means
  if {![dict size $clock_means]} {
    say "FAIL  $clock has no propagated arrival"
    finish FAIL
  }
  set mean [expr {[lindex [dict values $clock_means] 0] * 1e12}]
  dict set means $clock $mean
  set groups [dict create all {} input {} output {}]
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set inst [get_full_name [$pin instance]]
    dict lappend groups all $time
    if {[dict exists $inputs $inst]} {
      dict lappend groups input $time
    }
    if {[dict exists $outputs $inst]} {
      dict lappend groups output $time
    }
  }
  foreach {group label} {all "all registers" input "input port registers" output "output port registers"} {
    set times [dict get $groups $group]
    if {![llength $times]} {
      say [format "%-9s %-22s %6d" $clock $label 0]
      continue
    }
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "%-9s %-22s %6d %9.1f %+9.1f %9.1f %9.1f" $clock $label [llength $times] $group_mean \
      [expr {$group_mean - $mean}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
say ""
say [format "core_clk minus cfg_clk mean arrival: %+.1f ps" [expr {[dict get $means core_clk] - [dict get $means cfg_clk]}]]
finish PASS
