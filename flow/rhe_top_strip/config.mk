include $(dir $(lastword $(MAKEFILE_LIST)))../rhe_top/config.mk

# FLOORPLAN
# The host-link controller takes the south 3% of the frozen die's height, in
# whole rows from its edge: 22 rows, 5.94 um, of 192.24 um. The strip is gone,
# not reserved.
export STRIP_TAKEN_SHARE = 0.03
export STRIP_SHARE       = 0

# The top's own cells keep their frozen places, and those of the south strip
# are pressed into what is left of it and spread along the edge, as little
# as they must, to at most this share of its rows. At 0.40 (the frame
# array's density in the first outline) the fourth run's array ran 191 um
# along the edge and its read missed setup by up to 75 ps after routing; at
# 0.50 it runs 125 um, with its median at x 99 um against 161 um, nearer the
# west channel that reads it. Pressed to 75 to 83% the tree's buffers could
# not be legalized.
export STRIP_PRESS_DENSITY = 0.50

# PLACEMENT
# Placement starts from the revision's floorplan, which eco/rhe_top_strip.tcl
# writes from the frozen top. Given a floorplan DEF, the place stage neither
# spreads cells without their pins nor places pins. The frozen netlist has
# its scan chains, so they are not stitched again.
export FLOORPLAN_DEF         = $(RESULTS_DIR)/2_floorplan.def

# The floorplan keeps the frozen top's port buffers and its data buffers
# outside the strip, marked dont_touch so that the timing-driven placement
# keeps them too; the hook clears the mark after it. No port is buffered
# again.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rhe_top_strip/place_release.tcl
export DONT_BUFFER_PORTS     = 1

# Global placement refines the floorplan's cell places. Started from the
# middle of the core, it pulled 1,269 frame array cells out of the strip into
# the channel crossing at x 150 to 210 um, where detailed route did not
# converge.
export GLOBAL_PLACEMENT_ARGS = -incremental

# CLOCK TREE
# The frozen chains stay in their order.
export SCAN_REORDER_TCL =

# The slice gates' clocks are aligned ahead of the repair, and their
# enables lose the repair's buffers after it.
export CTS_REPAIR_TCL = $(PROJECT_DIR)/flow/rhe_top_strip/cts_repair.tcl

# ROUTING
# In the narrowed strip the frame array's detailed route stalled on M2 and M4
# with the full track count given to the global router (436 markers after 15
# iterations, then rising). Half of those layers' tracks in the strip are
# held back. Against 0.3, that moved 4% of M4's global-route demand to M6
# and M7, with no overflow and the same slack (-34.2 ps, against -34.5 ps at
# 0.3 and -36.6 ps without).
export PRE_GLOBAL_ROUTE_TCL      = $(PROJECT_DIR)/flow/rhe_top_strip/fastroute.tcl
export STRIP_ROUTING_ADJUSTMENT  = M2 0.5 M4 0.5

# FINISH
# Routing left some 560 endpoints under the ECO round's hold margin, against
# 450 in the first outline, and four rounds of delay cells still left -20 ps.
export ECO_HOLD_ROUNDS = 8
# The round's incremental global route did not end in 35 minutes after some
# 1,900 cells had changed, so every net is routed globally again, with this
# revision's own hook.
export ECO_FULL_GLOBAL_ROUTE = 1


# LAST ECO
# The round routes every net again, so what it leaves is seen only on its
# own route. The last ECO treats setup ends under FIX_SETUP_PS and hold ends
# under FIX_HOLD_PS, pins over FIX_SLEW_PS (sign-off's limit is 320 ps) and
# clock pins over FIX_CLOCK_SLEW_PS at SS, and port registers more than
# FIX_PORT_SKEW_PS after the mean (sign-off allows 50 ps).
export FIX_SETUP_PS       = 15
export FIX_HOLD_PS        = 6
export FIX_SLEW_PS        = 300
export FIX_CLOCK_SLEW_PS  = 76
export FIX_PORT_SKEW_PS   = 45
export FIX_REPEAT_UM      = 60
export FIX_SPLIT_LOADS    = 30
export FIX_SKEW_STAGES    = 4
export FIX_LAUNCH_KEEP_PS = 60
export FIX_HOLD_KEEP_PS   = 20
export FIX_MERGE_SINKS    = 12
