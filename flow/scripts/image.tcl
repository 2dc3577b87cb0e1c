# ============================================================================
# image.tcl -- picture of a checkpoint for the run record
# ============================================================================

read_db $::env(IMAGE_DB)

# The web renderer needs no display, so this runs without a GUI session.
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 2400}]
set block  [ord::get_db_block]
set die    [$block getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / double($pixels) / [$block getDbUnitsPerMicron]}]
save_image -web -resolution $resolution $::env(IMAGE_FILE)
