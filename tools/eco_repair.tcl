# ============================================================================
# eco_repair.tcl : laypnr repair settings for the release 1.1 ECO
# ============================================================================
# The new logic comes from synthesis with the sizes of its own placement, so
# it needs more than the default repair effort. At the default, repair held
# back where a step cost more area than it gained and left the counter at
# -124 ps; with these settings and two setup passes it met (run
# eco_clip_count).
set_opt_config -effort high -close_reachable 1 -area_per_period 30
