# ============================================================================
# layout_image.tcl
# DEF of a database for the layout picture
# ============================================================================

read_db $::env(DATABASE)
write_def $::env(DEF)
