# ============================================================================
# cts.mk
# Clock tree builder settings for allerion_rdc, included by config.mk
# ============================================================================

# Root nets keep the default rule, since a non-default rule on them can stop
# the later timing repair (ODB-0445). Leaf clusters are kept smaller than
# the builder's own choice (20 sinks, 50 um), with which register clock
# pins reached 88 ps at the typical corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -apply_ndr none \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 30

# Repair margins in ps, at both corners, for the tree and global routing
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
