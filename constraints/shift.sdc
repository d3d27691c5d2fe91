# CLOCKS
# The tester drives both clock ports with one 200 MHz waveform while the
# chains shift.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 20 ps apart, so paths between the
# domains, the lockup latches among them, carry that skew on top.
set port_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -setup [expr {35 + $port_skew}] -from $launch -to $capture
  set_clock_uncertainty -hold [expr {8 + $port_skew}] -from $launch -to $capture
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift holds scan_mode high, which routes both reset ports past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester keeps both resets released while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# INTERFACES
source [file join [file dirname [info script]] interfaces.tcl]

# SCAN
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
