# clock tree
# the flags repeat the cluster size and buffer distance, which CTS_ARGS
# replaces; the trunk gets its own rule afterwards, so the builder adds none
# buffers every 200 um rather than 100 keep the insertion delay from the pad
# under 3.5 ns across the 2.4 mm core
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export DSA_FLOW_SDC = $(DSA_ROOT)/flow/sdc/flow.sdc
export POST_CTS_TCL = $(DSA_ROOT)/flow/scripts/cts_trunk.tcl

# routing and finishing
include $(DSA_ROOT)/flow/config_detail.mk
