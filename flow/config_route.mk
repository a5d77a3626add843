# clock tree
# the flags repeat the cluster size and buffer distance, which CTS_ARGS
# replaces; the trunk gets its own rule afterwards, so the builder adds none
# a buffer every 350 um rather than 200 took the latest register from 3.64
# to 3.32 ns at the slow corner with placement parasitics (run 011), and 500
# gained only 0.06 ns more for slews near the limit
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 350
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 350 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export DSA_FLOW_SDC = $(DSA_ROOT)/flow/sdc/flow.sdc
export PRE_CTS_TCL = $(DSA_ROOT)/flow/scripts/cts_gates.tcl
export POST_CTS_TCL = $(DSA_ROOT)/flow/scripts/cts_trunk.tcl

# routing and finishing
include $(DSA_ROOT)/flow/config_detail.mk
