# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, clocked well
# before the flops around them. Their clock pins leave the net here and join
# the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}

# INPUT PORT REGISTERS
# Input budgets count from the mean clock arrival, and hold is checked from
# the reference's early arrival to the capturing register's late one, so an
# input register clocked at the mean needs data delay behind its port. The
# ungated core_clk registers that capture an input port (through logic, on
# D) and drive no output port get a branch of their own here: a buffer on
# the clock net, whose net the tree builder builds as a subtree. After the
# tree, cts_post.tcl sets the branch ahead of the mean. Output port
# registers stay on the main tree, at the mean, since outputs have a
# minimum delay of 0 too.
proc ::port_register_sets {block} {
  set skip {core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_mode}
  set inputs [dict create]
  set outputs [dict create]
  foreach direction {INPUT OUTPUT} {
    foreach bterm [$block getBTerms] {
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
          set master [$inst getMaster]
          set sequential [expr {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]] || [string match {DLL*} [$master getName]] || [string match {ICG*} [$master getName]]}]
          if {$direction eq "INPUT"} {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {$sequential} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                dict set inputs [$inst getName] $inst
              }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend stack [$other getNet]
              }
            }
          } else {
            if {![$iterm isOutputSignal]} {
              continue
            }
            if {$sequential} {
              dict set outputs [$inst getName] $inst
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend stack [$other getNet]
              }
            }
          }
        }
      }
    }
  }
  return [list $inputs $outputs]
}

lassign [::port_register_sets $block] port_inputs port_outputs
set clock_net [[$block findBTerm core_clk] getNet]
set ::input_port_registers {}
dict for {name inst} $port_inputs {
  set pin [$inst findITerm CLK]
  if {[dict exists $port_outputs $name] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  if {[[$pin getNet] getId] != [$clock_net getId]} {
    continue
  }
  lappend ::input_port_registers $inst
}
set count [llength $::input_port_registers]
if {$count == 0} {
  error "cts: no ungated core_clk register captures an input port"
}
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] core_clk_input_root]
set branch_net [odb::dbNet_create $block core_clk_inputs]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net
foreach inst $::input_port_registers {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $branch_net
}
# The builder hangs the branch's root on the clock gates' small tree, and
# builds that tree over its sinks' spread: the root stands among the gates,
# so that the tree keeps its reach. After the tree, cts_post.tcl moves the
# root to the core_clk entry.
set sum_x 0
set sum_y 0
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr gates
  }
}
if {$gates == 0} {
  error "cts: no clock gate to place the input branch's root among"
}
$branch_root setLocation [expr {$sum_x / $gates}] [expr {$sum_y / $gates}]
$branch_root setPlacementStatus PLACED
# The key register (key_q, under the key gate) takes its copy straight from
# the input port registers that hold the key shares' sum, so its gate joins
# the branch: a copy between two registers clocked apart would need the
# data delay that the branch saves at the ports. The staging SRAMs, written
# straight from the AXI read data registers, join it after the tree.
set key_gates 0
foreach inst [$block getInsts] {
  if {[string match *u_key_gate.u_icg [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    if {[[$pin getNet] getId] != [$clock_net getId]} {
      error "cts: the key gate's clock is not core_clk's root net"
    }
    $pin disconnect
    $pin connect $branch_net
    incr key_gates
  }
}
if {$key_gates != 1} {
  error "cts: $key_gates key gates found, 1 expected"
}
puts "cts: $count input port registers and the key gate on core_clk_inputs, [dict size $port_outputs] output port registers left on the tree"
