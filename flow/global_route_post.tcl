# ============================================================================
# global_route_post.tcl
# Repair once more after the antenna diodes
# ============================================================================

# The timer counts antenna diodes as loads against the cells' fanout
# limit of 8. On run 34 the diodes put 22 nets over it after the last
# repair, with up to 6 diodes on a net of 6 gates (sign-off's electrical
# check counts diodes as capacitance only). Nets within 20% of the antenna
# ratio take their diodes here, since diodes of the detailed routes come
# after the last repair. Design and timing repair then run with the diodes
# in place, and antennas once more on the nets that repair changed.
log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 20

# Run 34's one slew miss at sign-off (1.30 ns) was a net of 407 um that
# repair at 0.84 ns had passed. Extraction gave it 180 fF, 2.6 times the
# estimate's capacitance for that length, so this repair keeps slew under
# 0.72 ns.
log_cmd estimate_parasitics -global_routing
log_cmd repair_design -verbose \
  -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -slew_margin     40 \
  -cap_margin      $::env(CAP_MARGIN)

log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental

log_cmd estimate_parasitics -global_routing
repair_timing_helper

log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental

log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
source [file join [file dirname [info script]] fanout_diodes.tcl]

log_cmd estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
