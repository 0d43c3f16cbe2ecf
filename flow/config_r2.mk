# Comino-ACQ revision 2.0 layout settings

# Revision 2.0 takes the settings of 1.0 and changes only those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# Sign-off holds every clock net to the library's fanout of 8, so clusters
# stay at eight sinks. Each cluster is driven by the smallest buffer that
# keeps its register pins within the slew limit, and only the upper levels,
# which carry long wires, take the larger sizes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.3 \
    -sink_clustering_buffer sg13g2_buf_2 -tree_buf {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The 1.0 hook after the tree, behind a buffer that delays the capture
# branch's registers so that the lower capture SRAMs' taps keep their lead
export POST_CTS_TCL = $(FLOW_DIR)/cts_r2.tcl
