# ============================================================================
# supplies.tcl
# Supply pins of cells added after the grid
# ============================================================================

# Port buffers and repair cells join VDD and VSS by the grid's own rules.
global_connect
