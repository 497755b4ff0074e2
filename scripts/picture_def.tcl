# ----------------------------------------------------------------------------
# picture_def.tcl    DEF of a database for its floorplan picture
# ----------------------------------------------------------------------------

read_db   $::env(LAYOUT)
write_def $::env(DEF)
