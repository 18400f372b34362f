# ROUTING TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 tracks start at M6_TRACK_OFFSET at every level, so that the pins of a partition mirrored top to
# bottom still land on the top's tracks. The stock grid is removed first.
set layer [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $::env(M6_TRACK_OFFSET) -y_pitch 0.064
