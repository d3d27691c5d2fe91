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
    # The input port registers' branch runs ahead of the mean. The staging
    # SRAMs, written straight from the AXI read data registers on it, join
    # it; the others keep to the rest of the tree.
    set on_branch [string match "*core_clk_inputs*" [$leaf getName]]
    if {!$serves || ![string match "*$root_name*" [$leaf getName]] || $on_branch != [string match *g_staging* $name]} {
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

# REGISTERS ON TREE TRUNKS
# The tree builder can hang a register that lies away from its cluster on
# a trunk net, one that also drives clock buffers: a long wire from an upper
# level gives it a slow clock edge and an early arrival. Each such register
# moves to the output of the nearest buffer on that net, until every
# register lies on a leaf. With TRUNK_REGISTERS set: in the derivative's
# closing run of 3cc9ad9 the fence tracker's region moved the input port
# register key_valid_q to (34.3, 162.8) um, and the tree builder hung it on
# the input branch's trunk net clknet_3_5_0_core_clk_inputs_regs, about
# 60 um from its BUFx12 driver: 62.4 ps before the mean at SS and 103.3 ps of
# clock slew at TT, both over sign-off's limits.
proc ::is_clock_buffer {inst} {
  # Dummy loads have no output net, and an SRAM's buffer drives its SRAM alone.
  if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer* [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [llength [$output getITerms]] > 1}]
}
if {[info exists ::env(TRUNK_REGISTERS)] && $::env(TRUNK_REGISTERS)} {
  set moved 0
  for {set round 0} {$round < 8} {incr round} {
    set moves {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set buffers {}
      set registers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[::is_clock_buffer $inst]} {
          lappend buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
          lappend registers $iterm
        }
      }
      if {![llength $buffers] || ![llength $registers]} {
        continue
      }
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 0
        foreach buffer $buffers {
          lassign [$buffer getLocation] bx by
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
          }
        }
        lappend moves [list $iterm $best]
      }
    }
    if {![llength $moves]} {
      break
    }
    foreach move $moves {
      lassign $move iterm buffer
      puts "cts: [[$iterm getInst] getName] moves from trunk [[$iterm getNet] getName] to [$buffer getName]'s output"
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
      incr moved
    }
  }
  puts "cts: $moved registers moved off tree trunks"
}

# HELD COPY TREE
# Each lane's state_q and held_q copy into each other every node, bit for
# bit, and the two sit under two clock gates whose trees the builder makes
# apart: their leaves cluster the bits differently (a state leaf's bits lay
# on two to four held leaves), so the copy paths met hold only through data
# delay. The held tree is rebuilt here as a mirror of the state tree: each
# of its buffers, dummy loads included, gets a twin of the same cell at the
# same place, below the held gate, and held_q[i] hangs on the twin of
# state_q[i]'s leaf. The pairs lie about a micron apart, so each bit's two
# clocks run through the same cells and nearly the same wires at every
# corner. Detailed placement then sets the twins beside their originals.
proc ::clock_gates {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc ::register_bit {name kind} {
  if {[regexp [string map [list KIND $kind] {\.u_lane\.KIND\\?\[(\d+)\\?\]}] $name -> bit]} {
    return $bit
  }
  return ""
}
set lanes 0
set twins 0
foreach state_name [lsort [lmap gate [::clock_gates *.u_state_gate.u_icg] {$gate getName}]] {
  set state_gate [$block findInst $state_name]
  set held_gate [$block findInst [string map {.u_state_gate. .u_held_gate.} [$state_gate getName]]]
  if {$held_gate eq "NULL"} {
    error "cts: no held clock gate beside [$state_gate getName]"
  }
  set state_root [[$state_gate findITerm GCLK] getNet]
  set held_root [[$held_gate findITerm GCLK] getNet]

  # The held registers by bit, and the held tree's cells and nets.
  set held_by_bit [dict create]
  set held_cells {}
  set held_tree_nets {}
  set stack [list $held_root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set bit [::register_bit [$inst getName] held_q]
      if {$bit ne ""} {
        dict set held_by_bit $bit $iterm
        continue
      }
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {*INV*} [[$inst getMaster] getName]]} {
        error "cts: [$inst getName] ([[$inst getMaster] getName]) on the held tree is neither a held register nor a clock buffer"
      }
      lappend held_cells $inst
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend held_tree_nets [$other getNet]
          lappend stack [$other getNet]
        }
      }
    }
  }
  if {[dict size $held_by_bit] != 1600} {
    error "cts: [dict size $held_by_bit] held registers found under the held gate, 1600 expected"
  }
  dict for {bit iterm} $held_by_bit {
    $iterm disconnect
  }
  foreach inst $held_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $held_tree_nets {
    odb::dbNet_destroy $net
  }
  foreach iterm [$held_root getITerms] {
    if {[$iterm isInputSignal]} {
      error "cts: [[$iterm getInst] getName] is still on the held gate's net"
    }
  }

  # The mirror, from the state gate down.
  set mirrored 0
  set stack [list [list $state_root $held_root]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net twin_net
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set bit [::register_bit [$inst getName] state_q]
      if {$bit ne ""} {
        if {![dict exists $held_by_bit $bit]} {
          error "cts: no held_q\[$bit\] for [$inst getName]"
        }
        [dict get $held_by_bit $bit] connect $twin_net
        dict unset held_by_bit $bit
        incr mirrored
        continue
      }
      set master [$inst getMaster]
      if {![string match {BUF*} [$master getName]] && ![string match {*INV*} [$master getName]]} {
        error "cts: [$inst getName] ([$master getName]) on the state tree is neither a state register nor a clock buffer"
      }
      set twin [odb::dbInst_create [ord::get_db_block] $master clkbuf_held_mirror_$twins]
      incr twins
      lassign [$inst getLocation] x y
      $twin setLocation $x $y
      $twin setOrient [$inst getOrient]
      $twin setPlacementStatus PLACED
      [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set twin_output [odb::dbNet_create [ord::get_db_block] clknet_held_mirror_$twins]
          $twin_output setSigType CLOCK
          [$twin findITerm [[$other getMTerm] getName]] connect $twin_output
          lappend stack [list [$other getNet] $twin_output]
        }
      }
    }
  }
  if {[dict size $held_by_bit]} {
    error "cts: [dict size $held_by_bit] held registers have no state twin"
  }
  puts "cts: [$held_gate getName]: held tree mirrored from the state tree, $mirrored registers"
  incr lanes
}
if {$lanes != [llength [::clock_gates *.u_held_gate.u_icg]] || $lanes == 0} {
  error "cts: $lanes state clock gates for [llength [::clock_gates *.u_held_gate.u_icg]] held ones"
}
puts "cts: $lanes held trees mirrored, $twins cells"

source $::env(PROJECT_FLOW)/scan_reorder.tcl

# PORT BUDGETS
# The budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
source $::env(PROJECT_FLOW)/flow.sdc
estimate_parasitics -placement

# CORE_CLK ENTRY
# The core_clk port drives one buffer beside its pin, as cfg_clk does, so
# that the port loads a single cell input and the long wire to the roots of
# the trees is driven from inside the block, whatever drives the port.
proc ::pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set core_bterm [$block findBTerm core_clk]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$core_bterm getNet] getName]] \
  -buffer_name core_clk_entry -location [::pin_location $core_bterm]
# insert_buffer appends a number to the name, so the buffer is found as the
# port net's one load.
set entry_loads [[$core_bterm getNet] getITerms]
if {[llength $entry_loads] != 1 || ![string match core_clk_entry* [[[lindex $entry_loads 0] getInst] getName]]} {
  error "cts: core_clk does not drive its entry buffer alone"
}
set entry [[lindex $entry_loads 0] getInst]
estimate_parasitics -placement

# INPUT PORT BRANCH
# The tree builder hangs the branch of the input port registers
# (cts_pre.tcl) below the clock gates' tree and delays it to the mean. It
# is taken to the entry buffer instead, which sets it well ahead, and then
# delayed by buffers at its root until it leads the core_clk mean by
# INPUT_BRANCH_LEAD_PS, within 8 ps, at the fast corner, where hold binds.
# Sign-off holds port registers within 5% of the period of the mean at every
# corner, and the lead at the slow corner is larger: it must stay under
# INPUT_BRANCH_SLOW_MAX_PS, and the branch is delayed further while it is
# not.
proc ::input_branch_lead {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set names [dict create]
  foreach inst $::input_port_registers {
    # OpenDB escapes brackets in names, the timer does not.
    dict set names [string map {\\ {}} [$inst getName]] 1
  }
  set lead {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $names [get_full_name [$pin instance]]]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    if {$count != [llength $::input_port_registers]} {
      error "cts: $count of [llength $::input_port_registers] input port registers have a clock arrival at $corner"
    }
    lappend lead [expr {([dict get $means $corner] - $sum / $count) * 1e12}]
  }
  return $lead
}
set branch_root [$block findInst core_clk_input_root]
set branch_input [$branch_root findITerm A]
set old_net [$branch_input getNet]
$branch_input disconnect
$branch_input connect [[$entry findITerm Y] getNet]
# Buffers that served the branch alone are left without a load: remove them.
proc ::has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
while {$old_net ne "NULL" && ![::has_load $old_net]} {
  set driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set upper [[$driver findITerm A] getNet]
  puts "cts: [$driver getName] served the input branch alone and is removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $upper
}
estimate_parasitics -placement
set lead_ps $::env(INPUT_BRANCH_LEAD_PS)
set slow_max_ps $::env(INPUT_BRANCH_SLOW_MAX_PS)

# TREE DELAY TRIM
# The tree builder pads every branch with delay buffers (delaybuf_*) to the
# latency of its deepest one at build time, the key register's, whose gate
# hangs below the input branch's root among the clock gates. Once that root
# is taken to the entry, the padding is surplus. With TREE_DELAY_TRIM set,
# the input branch's own padding is removed (the loop below delays it to its
# lead again), and then one delay buffer at a time from the branch whose
# registers arrive latest at the fast corner, while the input branch still
# leads the core_clk mean by INPUT_BRANCH_LEAD_PS. Taking the latest branch
# first keeps the branches within about one buffer of each other.
proc ::remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $loads
}
proc ::delay_chain_branch {inst} {
  # A lane's clock gates or the main register tree
  set stack [list [[$inst findITerm Y] getNet]]
  set found main
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$load getName] -> lane]} {
          return lane$lane
        }
        continue
      }
      if {[string match BUF* $master]} {
        foreach other [$load getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend stack [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
proc ::on_input_branch {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq "core_clk_input_root"} {
      return 1
    }
    if {[[$driver getMaster] getName] ni {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
if {[info exists ::env(TREE_DELAY_TRIM)] && $::env(TREE_DELAY_TRIM)} {
  set chains [dict create]
  set input_padding 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    if {[::on_input_branch $inst]} {
      ::remove_clock_buffer $inst
      incr input_padding
      continue
    }
    dict lappend chains [::delay_chain_branch $inst] [$inst getName]
  }
  estimate_parasitics -placement
  puts "cts: $input_padding delay buffers removed from the input branch; delay buffers by branch: [dict map {branch names} $chains {llength $names}]"
  set removed 0
  while {1} {
    lassign [::input_branch_lead] slow fast
    # Group means at FF: lanes by name, the main tree as the rest of the
    # ungated core_clk registers.
    lassign [::clock_arrival::measure core_clk] name pins means
    set input_names [dict create]
    foreach inst $::input_port_registers {
      dict set input_names [string map {\\ {}} [$inst getName]] 1
    }
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} $pins {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $input_names $instance] || [string match *u_hash.key_q* $instance]} {
        continue
      }
      set group main
      if {[regexp {g_lane\[([0-9]+)\]\.u_lane\.} $instance -> lane]} {
        set group lane$lane
      }
      if {![dict exists $sums $group]} {
        dict set sums $group 0.0
        dict set counts $group 0
      }
      dict set sums $group [expr {[dict get $sums $group] + [dict get $corners fast] * 1e12}]
      dict incr counts $group
    }
    set latest ""
    set latest_mean -1e9
    set report {}
    dict for {group count} $counts {
      if {$count == 0} {
        continue
      }
      set mean [expr {[dict get $sums $group] / $count}]
      lappend report [format "%s %.1f" $group $mean]
      if {$mean > $latest_mean} {
        set latest $group
        set latest_mean $mean
      }
    }
    puts [format "cts: input branch lead %.1f ps fast, %.1f slow; branch means at FF: %s" $fast $slow [join $report {, }]]
    if {![dict exists $chains $latest] || ![llength [dict get $chains $latest]] || $fast < $lead_ps - 8} {
      break
    }
    set names [dict get $chains $latest]
    set inst [$block findInst [lindex $names end]]
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set loads [::remove_clock_buffer $inst]
    dict set chains $latest [lrange $names 0 end-1]
    estimate_parasitics -placement
    lassign [::input_branch_lead] slow fast
    if {$fast < $lead_ps - 8} {
      # One buffer too many: the input branch would lead by too little.
      set pins_back {}
      foreach iterm $loads {
        lappend pins_back [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell $master -load_pins $pins_back -buffer_name core_clk_trim_restore \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      estimate_parasitics -placement
      puts [format "cts: one delay buffer put back on %s, the input branch would lead by %.1f ps" $latest $fast]
      break
    }
    incr removed
  }
  puts "cts: $removed delay buffers removed from the main tree and the lanes' gates"
}
for {set step 0} {1} {incr step} {
  lassign [::input_branch_lead] slow fast
  puts [format "cts: input branch ahead of the core_clk mean by %.1f ps slow, %.1f ps fast" $slow $fast]
  if {$fast <= $lead_ps + 8 && $slow <= $slow_max_ps} {
    break
  }
  if {$step == 12} {
    error "cts: the input branch still leads by $fast ps at the fast corner after $step delay buffers"
  }
  lassign [$branch_root getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins core_clk_input_root/A] \
    -buffer_name core_clk_input_delay_$step -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  estimate_parasitics -placement
}
if {$fast < $lead_ps - 8 || $slow > $slow_max_ps} {
  error [format "cts: the input branch leads by %.1f ps fast and %.1f ps slow, outside %s +/- 8 and under %s" $fast $slow $lead_ps $slow_max_ps]
}

# KEY REGISTER CLOCK
# The key register copies the input port registers that hold the key
# shares' sum, and each lane's state copies the key register at KEY_LOAD.
# Under the branch, the key gate's shallow tree clocked the key register
# 18 ps before the registers that it copies and 49 ps before lane 0's state
# at FF, so that copy kept 0.7 ps of hold at sign-off (the two-lane
# derivative's first pass). With KEY_CLOCK_MIDPOINT set, the key gate's
# clock is delayed until the key register's mean arrival at FF lies within
# 8 ps of the midpoint between the branch's registers and the lanes' state,
# so that each copy carries about half of that spread. Where the tree's
# padding has been trimmed, the key register can arrive late instead: the
# buffer that drives its gate alone is then taken out, or the gate moves up
# to that buffer's input.
proc ::group_arrivals {patterns} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    foreach {group pattern} $patterns {
      if {[string match $pattern $instance]} {
        dict incr counts $group
        if {![dict exists $sums $group]} {
          dict set sums $group 0.0
        }
        dict set sums $group [expr {[dict get $sums $group] + [dict get $corners fast] * 1e12}]
      }
    }
  }
  set result [dict create]
  foreach {group pattern} $patterns {
    if {![dict exists $sums $group]} {
      error "cts: no clock arrival at FF for $group ($pattern)"
    }
    dict set result $group [expr {[dict get $sums $group] / [dict get $counts $group]}]
  }
  return $result
}
set ::key_delay_drives {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
proc ::add_key_delay {gate drive name} {
  set location [$gate getLocation]
  set gate_name [string map {\\ {}} [$gate getName]]
  insert_buffer -buffer_cell $drive -load_pins [get_pins $gate_name/CLK] -buffer_name $name \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  estimate_parasitics -placement
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: no driver on the key gate's clock after inserting $name"
}
if {[info exists ::env(KEY_CLOCK_MIDPOINT)] && $::env(KEY_CLOCK_MIDPOINT)} {
  set key_gate_inst [lindex [::clock_gates *u_key_gate.u_icg] 0]
  set key_gate [string map {\\ {}} [$key_gate_inst getName]]
  set patterns {key *.u_hash.key_q* hash_key *.u_job_ctrl.hash_key* state *.u_lane.state_q*}
  for {set step 0} {1} {incr step} {
    set arrivals [::group_arrivals $patterns]
    set midpoint [expr {([dict get $arrivals hash_key] + [dict get $arrivals state]) / 2}]
    puts [format "cts: key register at %.1f ps at FF, its sources at %.1f, the lanes' state at %.1f" \
      [dict get $arrivals key] [dict get $arrivals hash_key] [dict get $arrivals state]]
    if {[dict get $arrivals key] > $midpoint + 8} {
      # Late, once the tree's padding is trimmed: the buffer that drives the
      # key gate alone is taken out, or else the gate moves to that buffer's
      # input.
      set clock_pin [$key_gate_inst findITerm CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match core_clk_entry* [$driver getName]] || $step == 6} {
        error "cts: the key register is [expr {[dict get $arrivals key] - $midpoint}] ps behind its midpoint at FF"
      }
      set alone 1
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $key_gate_inst} {
          set alone 0
        }
      }
      if {$alone} {
        puts "cts: [$driver getName] drove the key gate alone and is removed"
        ::remove_clock_buffer $driver
      } else {
        puts "cts: the key gate moves from [$driver getName]'s output to its input"
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
      }
      estimate_parasitics -placement
      continue
    }
    if {[dict get $arrivals key] >= $midpoint - 8} {
      break
    }
    if {$step == 6} {
      error "cts: the key register is still [expr {$midpoint - [dict get $arrivals key]}] ps ahead of its midpoint after $step delay buffers"
    }

    # Each drive strength of the delay buffer is tried, and the one that
    # leaves the key register nearest its midpoint is kept.
    set choices {}
    foreach drive $::key_delay_drives {
      set added [::add_key_delay $key_gate_inst $drive core_clk_key_trial]
      set trial [::group_arrivals $patterns]
      set trial_midpoint [expr {([dict get $trial hash_key] + [dict get $trial state]) / 2}]
      set offset [expr {[dict get $trial key] - $trial_midpoint}]
      puts [format "cts: key delay buffer %s: key register %.1f ps from its midpoint at FF" $drive $offset]
      lappend choices [list [expr {abs($offset)}] $drive $offset]
      ::remove_clock_buffer $added
      estimate_parasitics -placement
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] cost drive offset

    # Where every drive overshoots, the key register stays at whichever of
    # the two positions around the midpoint is nearer. In the derivative's
    # run of 5661d86 one BUFx4 moved it from 10.8 ps ahead to 12.6 ps
    # behind, and the late branch above took that buffer out again.
    set ahead [expr {$midpoint - [dict get $arrivals key]}]
    if {$offset > 8 && $ahead <= $offset} {
      if {$ahead > 16} {
        error "cts: the key register is $ahead ps ahead of its midpoint and $offset ps behind it with one more delay buffer"
      }
      puts [format "cts: key register kept %.1f ps ahead of its midpoint; a delay buffer would leave it %.1f ps behind" $ahead $offset]
      break
    }
    ::add_key_delay $key_gate_inst $drive core_clk_key_delay_$step
    puts [format "cts: key delay buffer %s added, %.1f ps from the midpoint" $drive $offset]
    if {$offset > 8} {
      if {$offset > 16} {
        error "cts: the key register is $offset ps behind its midpoint after its last delay buffer, $ahead ps ahead before it"
      }
      break
    }
  }
}

# CLOCK BALANCE
# The tree builder balances each clock alone. cfg_clk is delayed at its root
# until its mean arrival at the fast corner, where hold binds, is less than
# 7 ps ahead of core_clk's; each BUFx4 moves it by about 14 ps there. The
# configuration copied into core_clk registers at START needs data delay
# for each picosecond that cfg_clk runs ahead: in the trial runs of this
# flow those copies took 809 hold buffers with cfg_clk 12.2 ps ahead at the
# fast corner, 631 at 6.3 ps and 502 at 3.0 ps. Both corners must end
# within 30 ps.
for {set step 0} {$step < 24} {incr step} {
  set behind {}
  foreach corner {slow fast} {
    lappend behind [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
  }
  puts "cts: core_clk minus cfg_clk mean arrival (slow, fast): $behind ps"
  if {[lindex $behind 1] < 7} {
    break
  }
  set root_net [[$block findBTerm cfg_clk] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root_net getName]] \
    -buffer_name cfg_clk_delay_$step
  estimate_parasitics -placement
}
# With CFG_CLK_FINE_BALANCE set, the last step is refined, since a BUFx4
# moves cfg_clk by about 14 ps at the fast corner and 24 ps at the slow one:
# the last delay buffer takes another drive strength, or one more buffer is
# added, whichever leaves cfg_clk nearest CFG_CLK_FINE_TARGET_PS behind
# core_clk at the fast corner with the slow corner within 25 ps. The drive
# strength of the last buffer moves the fast corner over about 5 ps (on the
# closing run's tree of 3cc9ad9: -5.9 ps as BUFx4, -0.7 as BUFx6f, -1.7 as
# BUFx2). In that run cfg_clk ended 5.3 ps behind core_clk at the fast
# corner; in a trial with the trunk registers moved, the coarse loop stopped
# one buffer earlier, 5.4 ps ahead, and the configuration copies took 177
# more hold buffers.
proc ::cfg_clk_behind {} {
  set behind {}
  foreach corner {slow fast} {
    lappend behind [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
  }
  return $behind
}
proc ::cfg_clk_delay_cost {behind} {
  lassign $behind slow fast
  if {abs($slow) > 25} {
    return 1e9
  }
  return [expr {abs($fast + $::env(CFG_CLK_FINE_TARGET_PS))}]
}
proc ::cfg_clk_root_load {} {
  # insert_buffer -net puts the buffer between the port and its loads, so
  # the last delay buffer is the port net's one load.
  set loads [[[[ord::get_db_block] findBTerm cfg_clk] getNet] getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match cfg_clk_delay_* [$inst getName]]} {
    return ""
  }
  return $inst
}
proc ::add_cfg_clk_delay {drive} {
  set root_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  insert_buffer -buffer_cell $drive -net [get_nets [$root_net getName]] -buffer_name cfg_clk_delay_fine
  set added [::cfg_clk_root_load]
  if {$added eq "" || ![string match cfg_clk_delay_fine* [$added getName]]} {
    error "cts: the fine cfg_clk delay buffer is not the port net's one load"
  }
  return $added
}
if {[info exists ::env(CFG_CLK_FINE_BALANCE)] && $::env(CFG_CLK_FINE_BALANCE)} {
  set drives {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set choices [list [list [::cfg_clk_delay_cost $behind] keep {} $behind]]
  set last [::cfg_clk_root_load]
  if {$last ne ""} {
    set built [[$last getMaster] getName]
    foreach drive $drives {
      $last swapMaster [[ord::get_db] findMaster $drive]
      estimate_parasitics -placement
      set measured [::cfg_clk_behind]
      puts "cts: cfg_clk's last delay buffer as $drive: core_clk minus cfg_clk (slow, fast) $measured ps"
      lappend choices [list [::cfg_clk_delay_cost $measured] swap $drive $measured]
    }
    $last swapMaster [[ord::get_db] findMaster $built]
    estimate_parasitics -placement
  }
  foreach drive $drives {
    set added [::add_cfg_clk_delay $drive]
    estimate_parasitics -placement
    set measured [::cfg_clk_behind]
    puts "cts: one more cfg_clk delay buffer, $drive: core_clk minus cfg_clk (slow, fast) $measured ps"
    lappend choices [list [::cfg_clk_delay_cost $measured] add $drive $measured]
    ::remove_clock_buffer $added
    estimate_parasitics -placement
  }
  # lsort is stable: of equal costs, the first listed (keep, then swaps) wins.
  lassign [lindex [lsort -real -index 0 $choices] 0] cost action drive measured
  if {$cost >= 1e9} {
    error "cts: no cfg_clk delay leaves the slow corner within 25 ps: $choices"
  }
  if {$action eq "swap"} {
    $last swapMaster [[ord::get_db] findMaster $drive]
  } elseif {$action eq "add"} {
    ::add_cfg_clk_delay $drive
  }
  estimate_parasitics -placement
  set behind [::cfg_clk_behind]
  puts "cts: cfg_clk fine balance: $action $drive, core_clk minus cfg_clk (slow, fast) $behind ps"
}
foreach difference $behind {
  if {abs($difference) > 30} {
    error "cts: cfg_clk's mean arrival is $difference ps from core_clk's"
  }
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
