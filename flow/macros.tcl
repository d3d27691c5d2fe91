# MACRO PLACEMENT
set snapshot $::env(OBJECTS_DIR)/floorplan_macros.odb
set generated $::env(OBJECTS_DIR)/floorplan_macros.tcl
write_db $snapshot
puts [exec $::env(OPENROAD_EXE) -python -exit -no_splash \
  $::env(PROJECT_FLOW)/floorplan.py macros $snapshot $generated 2>@1]
source $generated
