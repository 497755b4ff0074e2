# ----------------------------------------------------------------------------
# def.tcl    DEF of a top stage for its layout picture
# ----------------------------------------------------------------------------

set stage $::env(STAGE)
read_db build/fulmar_dpd/$stage.odb
write_def build/fulmar_dpd/$stage.def
