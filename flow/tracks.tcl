# ROUTING TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# M7 track k sits at x = 0.016 + 0.064 k from the die origin, and the top
# level owns every track with k a multiple of 3. The block routes M7 only on
# the other two, each a pattern at three times the pitch.
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064

set block [ord::get_db_block]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_offset [ord::microns_to_dbu 0.144]
set m7_pitch [ord::microns_to_dbu 0.192]
set m7_count [expr {([[$block getDieArea] xMax] - $m7_offset) / $m7_pitch + 1}]
$m7_grid addGridPatternX $m7_offset $m7_count $m7_pitch

make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
