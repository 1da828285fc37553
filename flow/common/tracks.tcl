# ============================================================================
# tracks.tcl : routing tracks of every level
# ============================================================================

# The platform's tracks, except that M4 starts 24 nm above the die's edge
# instead of 12, which is free because no cell pin lies on M4. A mirrored
# slice (MX, R180) keeps its M4 and M6 pins on the top's tracks only when the
# two offsets differ by a multiple of 8 nm, as 24 and 16 nm do.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
