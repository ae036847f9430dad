# ============================================================================
# scan_replace.tcl
# Swap every flop for its scan twin
# ============================================================================

# This must run before the power grid is built, since scan_replace crashes on
# a design with a grid on IHP. The chains are stitched after placement.
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  incr flops
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
utl::info FLW 921 "scan flops $scan_flops of $flops sequential cells"
