# ============================================================================
# image.tcl -- picture of a checkpoint for the run record
# ============================================================================

read_db $::env(IMAGE_DB)

# The web renderer needs no display, so this runs without a GUI session.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / 2400.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -web -resolution $resolution $::env(IMAGE_FILE)
