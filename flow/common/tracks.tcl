# ============================================================================
# tracks.tcl : routing tracks of every level
# ============================================================================

# The platform's tracks, with one change: the M4 tracks start 24 nm above
# the die's edge instead of 12. The south slices are mirrored (MX, R180),
# which maps a pin at height y to H - y. A partition pin of M4 or M6 is on a
# top-level track in every copy only if the M4 and M6 track offsets differ
# by a multiple of 8 nm, in the partitions and at the top alike. The
# platform's 12 and 16 nm differ by 4, so a mirrored copy put either its M4
# or its M6 pins between the top's tracks. With 24 and 16 nm both layers
# are on track in all four copies (see flow/vlsu/floorplan.tcl). No cell pin
# lies on M4, so its track phase is free.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
