# PIN PLACEMENT
# Pins are placed once the grid exists, so that the generator can keep the
# M5 pins clear of the M5 straps.
set snapshot $::env(OBJECTS_DIR)/floorplan_pins.odb
set generated $::env(OBJECTS_DIR)/floorplan_pins.tcl
write_db $snapshot
puts [exec $::env(OPENROAD_EXE) -python -exit -no_splash \
  $::env(PROJECT_FLOW)/floorplan.py pins $snapshot $generated 2>@1]
source $generated
if {[info exists ::env(LANE_REGIONS)]} {
  source $::env(PROJECT_FLOW)/lane_regions.tcl
}
