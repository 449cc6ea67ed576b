export DESIGN_NAME = rhe_top
export PLATFORM    = asap7

PROJECT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
TOP_DIR       := $(PROJECT_DIR)/flow/rhe_top

# SOURCES
# The partition enters as a hardened block from its own run: synthesis takes
# its ports from its Liberty, placement its outline and pins from its LEF.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/, \
  rhe_pkg.sv \
  rhe_top.sv \
  rhe_reset_sync.sv \
  rhe_sync.sv \
  rhe_ingress.sv \
  rhe_ingress_slice.sv \
  rhe_ingress_buffer.sv \
  rhe_free_list.sv \
  rhe_frame_array.sv \
  rhe_row_queue.sv \
  rhe_dispatcher.sv \
  rhe_link_port.sv \
  rhe_merge.sv \
  rhe_commit.sv \
  rhe_catalog.sv \
  rhe_ahb_slave.sv \
  rhe_sram_128x64_2p.sv \
  rhe_sram_256x32_1p.sv \
  rhe_clock_gate.sv)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rhe_top_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# MACROS
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/rhe_partition/views
MACROS = fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(PARTITION_VIEWS)/rhe_partition.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
  $(PARTITION_VIEWS)/rhe_partition_slow.lib

# CORNERS
# The SRAMs have a typical view only; it stands in at both corners. Each
# partition view was written in a session of its own corner.
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
  $(PARTITION_VIEWS)/rhe_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
  $(PARTITION_VIEWS)/rhe_partition_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# SYNTHESIS
# As in the partition: LVT first, RVT read for the wrapper's clock gate.
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# SCAN
# Flops left out of the scan swap: reset-retiming and synchronizer first
# stages, which no chain may pass through.
export SCAN_EXCLUDE = *reset_first_q* *meta_q*

# FLOORPLAN
# The plan's derivation with the partition's measured outline: west strip,
# two partitions across a channel, east strip; south strip, two partitions
# and a channel, 2 um to the north edge; plus one grid step each way (0.432
# and 2.16 um), which the core loses when it snaps to rows and tracks. The
# strip revision sets the outline itself.
PARTITION_SIZE = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_VIEWS)/rhe_partition.lef)
export FLOORPLAN_OUTLINE ?= $(shell echo $(PARTITION_SIZE) | awk '{ printf "0 0 %.3f %.3f", \
  $(WEST_STRIP) + 2 * $$1 + $(PARTITION_CHANNEL) + $(EAST_STRIP) + 0.432, \
  $(SOUTH_STRIP) + 2 * $$2 + $(PARTITION_CHANNEL) + 2.0 + 2.16 }')
export FLOORPLAN_MARGIN   = 1.08
export WEST_STRIP         = 35.0
export EAST_STRIP         = 22.0
export SOUTH_STRIP        = 14.0
export PARTITION_CHANNEL  = 10.0
# The host-link controller's strip takes the south 3% of the die's height,
# rounded up to whole rows from the die edge (22 rows, 5.94 um, at 192.24 um).
# Until then it is a reserve that holds no macro, partition or west, east or
# north pin.
export STRIP_SHARE = 0.03
export SOUTH_STRIP_DENSITY = 70
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export PLACE_DENSITY         = 0.60
export PRE_IO_PLACEMENT_TCL  = $(TOP_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS           = clk_core {16 17 18 19} clk_fabric {20}

# CLOCK TREE
# The partitions' clock pins stay on the tree: their views, written from the
# routed partition, give the tree's insertion delay inside (312 to 376 ps at
# SS), and the tree builder reaches each pin that much earlier. The SRAMs
# stay on the tree too. The roots' double spacing went: with it on some 160
# gate trees, global routing overflowed by 30,000 in the south strip under
# partition 0.
export PRE_CTS_TCL            = $(TOP_DIR)/cts_before.tcl
# Sink clusters at most 30 um across and 12 registers: with the builder's
# own sizes the ungated registers' leaf nets spanned up to 130 um, and 88
# clock pins slewed to as much as 111 ps at TT after routing, against 60.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/cts_after.tcl
# Once the tree stands, the chains are stitched again by clock subtree, so
# that a scan link rarely spans two branches that part near the root.
export SCAN_REORDER_TCL       = $(FLOW_SCRIPTS)/scan_reorder.tcl
export CTS_REPAIR_TCL         = $(TOP_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 5

# ROUTING
# The kit's technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
# At the platform's 25%, which the floorplan stores, the south strip under
# partition 0 kept an overflow of 85, one or two tracks in each gcell of a
# single column across it.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/fastroute.tcl
# The frame array's read and the dispatch to the link ports cross the south
# strip, 100 to 300 um. The router's plain layer choice left them on M2 to
# M4 (46 to 20 ohm/um), and the worst path at global route was -163 ps
# against -16 ps with the placement estimate. With resistance-aware layer
# assignment, which lifts such nets to M6 and M7 (12 ohm/um), the same
# placement read -43 ps before repair, in trial global routes from the
# tree's database.
export ENABLE_RESISTANCE_AWARE = 1

# FINISH
# The typical view serves the hand-off's timing model only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
  $(PARTITION_VIEWS)/rhe_partition_typical.lib
# The fake SRAMs have no layout, so the GDS merge must accept empty cells.
# The partition's layout is its ECO round's GDS.
export GDS_ALLOW_EMPTY = fake.*
PARTITION_GDS ?= $(PROJECT_DIR)/build/rhe_partition/eco/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# LAST ECO
# The last ECO rebuilds a clock gate's enable that an input port reaches
# under LAST_SETUP_PS at SS, and delays the clock of port registers more
# than LAST_EARLY_PS before the mean (sign-off allows 50 ps) where their
# captured hold keeps LAST_HOLD_KEEP_PS and the paths that they launch keep
# LAST_LAUNCH_KEEP_PS. Hold ends under FIX_HOLD_PS get delay cells.
export LAST_SETUP_PS       = 15
export LAST_EARLY_PS       = 42
export LAST_HOLD_KEEP_PS   = 15
export LAST_LAUNCH_KEEP_PS = 40
export FIX_HOLD_PS         = 6
