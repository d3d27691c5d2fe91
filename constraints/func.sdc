# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned. The divider is outside, so no path inside the block leads from
# core_clk to the cfg_clk port, and a generated clock there would have no
# source path (STA-1062). cfg_clk is therefore a clock of its own with the
# divided clock's edges: period 2,352 ps, rising at 0 with core_clk's rising
# edges. Both clocks share the time origin, so the domains are timed
# together and crossings are real paths.
create_clock -name cfg_clk -period 2352 -waveform {0 1176} [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock unit may deliver the two clock ports up to 20 ps apart, so paths
# between the domains carry that skew on top of their own uncertainty.
set port_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -setup [expr {35 + $port_skew}] -from $launch -to $capture
  set_clock_uncertainty -hold [expr {8 + $port_skew}] -from $launch -to $capture
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional use keeps scan_mode low, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

set scan_free [expr {[info exists ::scan_free] && $::scan_free}]
if {!$scan_free} {
  # Functional use keeps scan_en low, so every flop takes D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# INTERFACES
source [file join [file dirname [info script]] interfaces.tcl]

# SCAN
set_input_delay {*}$core_outside -max 588 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 588 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# The implementation flow leaves scan_en free, so that shift paths get hold
# repair at the functional clock. It is static in use, so its tree only has
# to reach every flop within the cycle.
if {$scan_free} {
  set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous and enter through two-flop synchronizers. The
# bound keeps the path to the first stage within one core_clk period.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] 1176
# A reset edge may land anywhere in the cycle, and the synchronizer absorbs
# it, so the hold check from the reset ports is void.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
