# HAND-OFF TIMING VIEW AND ABSTRACT
# One session for each corner: with several corners loaded, the fast view
# would take the slow corner's clock-to-output and hide hold misses at the
# top level. Environment: VIEW_ODB, VIEW_SPEF, VIEW_LIBS (the corner's
# Liberty files), VIEW_CORNER (a name: slow or fast), VIEW_DIR, and
# VIEW_LEF=1 in the one session that writes the LEF abstract.
set project [file normalize [file join [file dirname [info script]] ..]]

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Functional constraints on the built tree, without the port drivers.
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc [file join $project constraints func.sdc]
read_spef $::env(VIEW_SPEF)

# The model carries the block's own insertion delay in its arcs; the
# constraints set no source latency.
set_clock_latency -source 0 [all_clocks]

# The port budgets count from each clock's mean arrival at the registers.
# Written beside the model, so that the port table can set the model's
# requirements against the budgets.
set arrivals [open [file join $::env(VIEW_DIR) $::env(VIEW_CORNER)_clock_arrival.txt] w]
puts $arrivals "# mean rising arrival at the registers, ps from the clock port's edge, corner $::env(VIEW_CORNER)"
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] measured pins means
  if {[dict size $means] != 1} {
    error "expected one corner's mean arrival of $clock, got [dict size $means]"
  }
  puts $arrivals "$clock [format %.1f [expr {[lindex [dict values $means] 0] * 1e12}]]"
}
close $arrivals
set name loddon_itr_$::env(VIEW_CORNER)
write_timing_model -library_name $name [file join $::env(VIEW_DIR) $name.lib]

# The abstract keeps each shape as it is drawn (no bloat), so the reserved M7
# tracks, which the layout leaves empty, stay open in the abstract too.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef [file join $::env(VIEW_DIR) loddon_itr.lef]
}
