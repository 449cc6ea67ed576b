export DESIGN_NAME = rhe_partition
export PLATFORM    = asap7

PROJECT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
PARTITION_DIR := $(PROJECT_DIR)/flow/rhe_partition

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/, \
  rhe_pkg.sv \
  rhe_partition.sv \
  rhe_staging.sv \
  rhe_descriptor_store.sv \
  rhe_aligner.sv \
  rhe_hash_unit.sv \
  rhe_normalizer.sv \
  rhe_space_strip.sv \
  rhe_lane_array.sv \
  rhe_hash_lane.sv \
  rhe_column_fold.sv \
  rhe_row_combine.sv \
  rhe_avalanche.sv \
  rhe_mul_tree.sv \
  rhe_sram_64x64_2p.sv \
  rhe_sram_64x28_1p.sv \
  rhe_clock_gate.sv)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rhe_partition_func.sdc

# The post-CTS hook reads the SDC again, and ORFS unsets SDC_FILE after synthesis.
export FUNC_SDC_FILE = $(SDC_FILE)

# MACROS
MACROS = fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
# The macros have a typical view only; it stands in at both corners.
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# SYNTHESIS
# LVT gives the flops and clock buffers. RVT is read for the clock gate
# that the wrapper instantiates (ICGx1_ASAP7_75t_R); the root Makefile keeps
# RVT out of mapping and repair.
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
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ASPECT      = 2.0
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl
export MACRO_PLACEMENT_TCL   = $(PARTITION_DIR)/macros.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export TAPCELL_TCL           = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL               = $(PARTITION_DIR)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5

# PLACEMENT
export PLACE_DENSITY         = 0.62
export PRE_IO_PLACEMENT_TCL  = $(PARTITION_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS           = clk_core {0 1 2 3}

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# ROUTING
# The kit's technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1

# FINISH
# The typical view serves only the abstract, which the top reads at TT for
# power and IR.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The fake SRAMs have no layout, so the GDS merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*
