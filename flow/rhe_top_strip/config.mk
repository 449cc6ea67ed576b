include $(dir $(lastword $(MAKEFILE_LIST)))../rhe_top/config.mk

# FLOORPLAN
# The host-link controller takes the south 3% of the frozen die's height, in
# whole rows from its edge: 22 rows, 5.94 um, of 192.24 um. The strip is gone,
# not reserved.
export STRIP_TAKEN_SHARE = 0.03
export STRIP_SHARE       = 0

# The top's own cells keep their frozen places, and those of the south strip
# are pressed into what is left of it and spread along the edge to at most
# this share of its rows, the frame array's density in the first outline.
export STRIP_PRESS_DENSITY = 0.40

# PLACEMENT
# Placement starts from the revision's floorplan, which eco/rhe_top_strip.tcl
# writes from the frozen top. Given a floorplan DEF, the place stage neither
# spreads cells without their pins nor places pins. The frozen netlist has
# its scan chains, so they are not stitched again.
export FLOORPLAN_DEF         = $(RESULTS_DIR)/2_floorplan.def
export POST_GLOBAL_PLACE_TCL =

# Global placement refines the floorplan's cell places. Started from the
# middle of the core, it pulled 1,269 frame array cells out of the strip into
# the channel crossing at x 150 to 210 um, where detailed route did not
# converge.
export GLOBAL_PLACEMENT_ARGS = -incremental

# CLOCK TREE
# The frozen chains stay in their order.
export SCAN_REORDER_TCL =
