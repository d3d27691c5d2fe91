# SRAM CLOCK PINS
# Each SRAM joins the register tree near the leaf buffer closest to its
# clock pin, among the leaves that serve ungated flops of its clock, but
# SRAM_CLOCK_LEVELS buffers further up, through a buffer of its own. The
# macros hold their inputs for 50 ps, and an early clock lets the flops that
# feed them meet it without chains of hold buffers in the channels.
set block [ord::get_db_block]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm Y] getNet]
    set serves 0
    foreach load [$leaf getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set serves 1
        break
      }
    }
    if {!$serves || ![string match "*$root_name*" [$leaf getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root_name for $name"
  }
  set net [[$best findITerm Y] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set upper [[$best findITerm A] getNet]
    set driver ""
    foreach iterm [$upper getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set net $upper
    if {$driver eq ""} {
      break
    }
    set best $driver
  }
  # The SRAM hangs on the tree through a buffer of its own beside the net's
  # driver, so that its long wire and pin load stay off the tree's net
  # (route1, without it, had 190 ps of slew on the nets below).
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_$sram_index]
  set branch [odb::dbNet_create $block sram_clock_net_$sram_index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  set box [$best getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts "cts: $name on [$net getName] through [$buffer getName], [ord::dbu_to_microns $best_distance] um from its leaf"
}

source $::env(PROJECT_FLOW)/scan_reorder.tcl

# PORT BUDGETS
# The budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
source $::env(PROJECT_FLOW)/flow.sdc
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder balances each clock alone. cfg_clk is delayed at its root
# until its mean arrival is within 30 ps of core_clk's at both corners,
# otherwise the configuration copied at START fails hold.
for {set step 0} {$step < 24} {incr step} {
  set behind {}
  foreach corner {slow fast} {
    lappend behind [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
  }
  puts "cts: core_clk minus cfg_clk mean arrival (slow, fast): $behind ps"
  if {[tcl::mathfunc::min {*}$behind] < 15} {
    break
  }
  set root_net [[$block findBTerm cfg_clk] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root_net getName]] \
    -buffer_name cfg_clk_delay_$step
  estimate_parasitics -placement
}
source $::env(PROJECT_FLOW)/flow.sdc

# TIMING REPAIR
# The platform bars every xp cell, the kit's hold buffers HB1xp67 to HB4xp67
# among them. Allowed for this repair, one of them does the work of two to
# three BUFx2 on the port and scan paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
source $::env(PROJECT_FLOW)/mouths.tcl
detailed_placement
check_placement -verbose
