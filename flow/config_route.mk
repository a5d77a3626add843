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

# routing
# timing is repaired after the tree with margin and by eco on the routed
# database, so global routing does no repair of its own
export PRE_GLOBAL_ROUTE_TCL = $(DSA_ROOT)/flow/scripts/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# plain fill cells only, since the decap cells break metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
