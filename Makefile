FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(CURDIR)/build
PYTHON    ?= python3

# The platform sets DONT_USE_CELLS with '=', so it is given on make's command
# line. DFFHQx4 has no scan twin. RVT is read for the clock gate that the RTL
# instantiates, but is not mapped to.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# The top's partition views come from the ECO'd routed partition.
ABSTRACT_SOURCE ?= eco

LEVELS := rhe_partition rhe_top
STAGES := synth floorplan place cts route final

PARTITION_RESULTS := $(BUILD_DIR)/rhe_partition/results/asap7/rhe_partition/base
VIEWS_DIR         := $(BUILD_DIR)/rhe_partition/views

# THREADS
# Global placement and detailed routing give results that depend on the
# thread count, so every step of a level runs at a count fixed here, and
# NUM_CORES on make's command line reaches neither level. The partition's
# database was built at 10 threads. The top runs at 4 up to its clock tree,
# where its scripts were tuned, and at 8 from routing on.
rhe_partition_cores       := 10
rhe_top_cores             := 4
rhe_top_route_cores       := 8
rhe_top_final_cores       := 8
rhe_top_eco_cores         := 8
rhe_top_views_cores       := 8
# The strip revision runs as the top does.
rhe_top_strip_cores       := 4
rhe_top_strip_route_cores := 8
rhe_top_strip_final_cores := 8
rhe_top_strip_eco_cores   := 8
rhe_top_strip_views_cores := 8

# $(1) level, $(2) stage
cores = $(or $($(1)_$(2)_cores),$($(1)_cores))

# $(1) level, $(2) stage (for the thread count)
orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  NUM_CORES=$(call cores,$(1),$(2)) \
  PARTITION_VIEWS=$(VIEWS_DIR) \
  PARTITION_GDS=$(BUILD_DIR)/rhe_partition/eco/6_final.gds \
  'DONT_USE_CELLS=$(DONT_USE_CELLS)'

orfs_value = $(patsubst $(2):%,%,$(shell $(call orfs,$(1)) print-$(2) 2>/dev/null | grep '^$(2):'))

# STAGE KEYS
# Each stage runs when its key differs from the one stored after its last
# run. A key covers the previous stage's key, the stage's sections of the
# level's config.mk, the hooks those sections name and the stage's own input
# files, by content, so dates alone never rerun a stage.
synth_sections     := SOURCES,MACROS,CORNERS,SYNTHESIS,SCAN
floorplan_sections := FLOORPLAN
place_sections     := PLACEMENT
cts_sections       := CLOCK TREE
route_sections     := ROUTING
final_sections     := FINISH

synth_targets     := do-yosys-canonicalize do-yosys do-1_synth
floorplan_targets := do-floorplan
place_targets     := do-place
cts_targets       := do-cts
route_targets     := do-route
final_targets     := do-finish do-gds

# The scan swap runs on the synthesized database before any SDC is read.
SCAN_REPLACE := $(CURDIR)/flow/scripts/scan_replace.tcl
synth_after := RUN_SCRIPT=$(SCAN_REPLACE) RUN_LOG_NAME_STEM=1_3_scan_replace run

synth_previous     :=
floorplan_previous := synth
place_previous     := floorplan
cts_previous       := place
route_previous     := cts
final_previous     := route

synth_files = $(SCAN_REPLACE) $(call orfs_value,$(1),VERILOG_FILES) $(call orfs_value,$(1),SDC_FILE) \
  $(call orfs_value,$(1),ADDITIONAL_LEFS) $(call orfs_value,$(1),ADDITIONAL_LIBS)

keys = $(BUILD_DIR)/$(1)/keys

# $(1) level, $(2) stage
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $($(2)_previous),$(1)-$($(2)_previous))
	@mkdir -p $(call keys,$(1))
	@key=$$$$($(PYTHON) scripts/stage_key.py --config flow/$(1)/config.mk \
	    --sections '$($(2)_sections)' \
	    $(if $($(2)_previous),--previous $(call keys,$(1))/$($(2)_previous)) \
	    --extra '$(DONT_USE_CELLS)' \
	    --files $(if $(filter synth,$(2)),$$(call synth_files,$(1)))) || exit 1; \
	if [ "$$$$key" = "$$$$(cat $(call keys,$(1))/$(2) 2>/dev/null)" ]; then \
	  echo "$(1) $(2): up to date ($$$$key)"; \
	else \
	  rm -f $(call keys,$(1))/$(2); \
	  $(call orfs,$(1),$(2)) $($(2)_targets) && \
	  $(if $($(2)_after),$(call orfs,$(1),$(2)) $($(2)_after) &&) \
	  echo $$$$key > $(call keys,$(1))/$(2); \
	fi
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# GLOBAL PLACEMENT
# The partition through ORFS's global placement only, where CI gates it. Its
# inputs are the place stage's, so a later place stage still runs whole.
place_gp_sections := PLACEMENT
place_gp_targets  := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
place_gp_previous := floorplan

$(eval $(call stage_rule,rhe_partition,place_gp))

# PARTITION VIEWS
# The top reads the partition's LEF and Liberty from VIEWS_DIR. They are
# written from the ECO'd routed database, or from an earlier stage that
# ABSTRACT_SOURCE names (3_3_place_gp for CI's early checks, or 3_place). Each
# corner has a session of its own: with both loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
VIEW_SCRIPT := $(CURDIR)/flow/scripts/timing_view.tcl
VIEW_CORNERS := slow fast typical

abstract_stage = $(if $(filter eco,$(ABSTRACT_SOURCE)),eco,$(if $(filter 3_3_place_gp,$(ABSTRACT_SOURCE)),place_gp,place))
abstract_dir   = $(if $(filter eco,$(ABSTRACT_SOURCE)),$(ECO_DIR),$(PARTITION_RESULTS))
abstract_stem  = $(if $(filter eco,$(ABSTRACT_SOURCE)),6_final,$(ABSTRACT_SOURCE))

.PHONY: rhe_partition-abstract
rhe_partition-abstract: rhe_partition-$(abstract_stage)
	@mkdir -p $(VIEWS_DIR)/logs
	@key=$$($(PYTHON) scripts/stage_key.py --config flow/rhe_partition/config.mk \
	    --sections FINISH --previous $(call keys,rhe_partition)/$(abstract_stage) \
	    --extra '$(ABSTRACT_SOURCE)' --files $(VIEW_SCRIPT) \
	    $(call orfs_value,rhe_partition,FUNC_SDC_FILE)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_partition)/abstract 2>/dev/null)" ]; then \
	  echo "rhe_partition abstract: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_partition)/abstract; \
	  for corner in $(VIEW_CORNERS); do \
	    $(call orfs,rhe_partition) CORNERS=$$corner VIEW_SOURCE_DIR=$(abstract_dir) \
	      VIEW_SOURCE_STEM=$(abstract_stem) VIEWS_DIR=$(VIEWS_DIR) LOG_DIR=$(VIEWS_DIR)/logs \
	      RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=view_$$corner run || exit 1; \
	  done; \
	  echo $$key > $(call keys,rhe_partition)/abstract; \
	fi

rhe_top-synth: rhe_partition-abstract

# PARTITION ECO
# A round on the routed partition, outside its stages: eco/rhe_partition_eco.tcl
# on 6_final.odb, then the GDS streamed again as the final stage streams it.
# Its key covers the final stage's key and the script.
ECO_DIR    := $(BUILD_DIR)/rhe_partition/eco
ECO_SCRIPT := $(CURDIR)/eco/rhe_partition_eco.tcl

.PHONY: rhe_partition-eco
rhe_partition-eco: rhe_partition-final
	@mkdir -p $(ECO_DIR)/logs $(call keys,rhe_partition)
	@key=$$($(PYTHON) scripts/stage_key.py --config flow/rhe_partition/config.mk \
	    --sections FINISH --previous $(call keys,rhe_partition)/final \
	    --extra '$(DONT_USE_CELLS)' --files $(ECO_SCRIPT)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_partition)/eco 2>/dev/null)" ]; then \
	  echo "rhe_partition eco: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_partition)/eco; \
	  ECO_DIR=$(ECO_DIR) $(call orfs,rhe_partition,eco) LOG_DIR=$(ECO_DIR)/logs \
	    RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco run && \
	  $(call orfs,rhe_partition,eco) RESULTS_DIR=$(ECO_DIR) OBJECTS_DIR=$(ECO_DIR)/objects \
	    LOG_DIR=$(ECO_DIR)/logs do-gds && \
	  echo $$key > $(call keys,rhe_partition)/eco; \
	fi

# TOP ECO
# The same kind of round on the routed top: eco/rhe_top_eco.tcl on its
# 6_final.odb, written to its own folder. The strip revision starts from
# this database.
TOP_ROUND_DIR  := $(BUILD_DIR)/rhe_top/round
TOP_ECO_SCRIPT := $(CURDIR)/eco/rhe_top_eco.tcl

.PHONY: rhe_top-round
rhe_top-round: rhe_top-final
	@mkdir -p $(TOP_ROUND_DIR)/logs $(call keys,rhe_top)
	@key=$$($(PYTHON) scripts/stage_key.py --config flow/rhe_top/config.mk \
	    --sections FINISH --previous $(call keys,rhe_top)/final \
	    --extra '$(DONT_USE_CELLS)' --files $(TOP_ECO_SCRIPT)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_top)/round 2>/dev/null)" ]; then \
	  echo "rhe_top round: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_top)/round; \
	  ECO_DIR=$(TOP_ROUND_DIR) $(call orfs,rhe_top,eco) LOG_DIR=$(TOP_ROUND_DIR)/logs \
	    RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco run && \
	  echo $$key > $(call keys,rhe_top)/round; \
	fi

# $(1) level, $(2) folder read, $(3) folder written, $(4) script, $(5) log
# A last ECO's pass whose route stops on pins with no access point runs once
# more, in a new session that routes their nets again
# (eco/rhe_top_strip_route.tcl).
eco_pass = { rm -f $(3)/no_access_pins.txt; \
  FIX_DIR=$(3) NO_ACCESS_FILE=$(3)/no_access_pins.txt $(call orfs,$(1),eco) RESULTS_DIR=$(2) \
    LOG_DIR=$(3)/logs RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(5) run || \
  { test -s $(3)/no_access_pins.txt && \
    FIX_DIR=$(3) NO_ACCESS_FILE=$(3)/no_access_pins.txt $(call orfs,$(1),eco) RESULTS_DIR=$(2) \
      LOG_DIR=$(3)/logs RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(5)_again run; }; }

# The first outline's last ECO works on the round's routed, extracted
# database as the strip revision's does, with its own script and the same
# routing and hold procedures, then streams the GDS. Its database is the
# first outline's final one.
TOP_ECO_DIR     := $(BUILD_DIR)/rhe_top/eco
TOP_LAST_SCRIPT := $(CURDIR)/eco/rhe_top_last.tcl
TOP_LAST_SCRIPTS := $(TOP_LAST_SCRIPT) $(CURDIR)/eco/rhe_top_port_fixes.tcl \
  $(CURDIR)/eco/rhe_top_strip_route.tcl $(CURDIR)/eco/rhe_top_strip_hold.tcl

.PHONY: rhe_top-eco
rhe_top-eco: rhe_top-round
	@mkdir -p $(TOP_ECO_DIR)/logs
	@key=$$($(PYTHON) scripts/stage_key.py --config flow/rhe_top/config.mk --sections 'LAST ECO' \
	    --previous $(call keys,rhe_top)/round --extra '$(DONT_USE_CELLS)' \
	    --files $(TOP_LAST_SCRIPTS)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_top)/eco 2>/dev/null)" ]; then \
	  echo "rhe_top eco: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_top)/eco; \
	  $(call eco_pass,rhe_top,$(TOP_ROUND_DIR),$(TOP_ECO_DIR),$(TOP_LAST_SCRIPT),6_last) && \
	  $(call eco_pass,rhe_top,$(TOP_ECO_DIR),$(TOP_ECO_DIR),$(CURDIR)/eco/rhe_top_strip_hold.tcl,6_last_hold) && \
	  $(call orfs,rhe_top,eco) RESULTS_DIR=$(TOP_ECO_DIR) OBJECTS_DIR=$(TOP_ECO_DIR)/objects \
	    LOG_DIR=$(TOP_ECO_DIR)/logs do-gds && \
	  echo $$key > $(call keys,rhe_top)/eco; \
	fi

# TOP VIEWS
# Each outline's own LEF and Liberty for the hand-off, written like the
# partition's, one corner a session, from its ECO'd database. An outline's
# config includes the top's, so the key takes the top's FINISH section and
# the outline's whole config.

# $(1) level
define top_views_rule
.PHONY: $(1)-views
$(1)-views: $(1)-eco
	@mkdir -p $(BUILD_DIR)/$(1)/views/logs
	@key=$$$$($(PYTHON) scripts/stage_key.py --config flow/rhe_top/config.mk \
	    --sections FINISH --previous $(call keys,$(1))/eco --files $(VIEW_SCRIPT) \
	    $(filter-out flow/rhe_top/config.mk,flow/$(1)/config.mk) $$(call orfs_value,$(1),FUNC_SDC_FILE)) || exit 1; \
	if [ "$$$$key" = "$$$$(cat $(call keys,$(1))/views 2>/dev/null)" ]; then \
	  echo "$(1) views: up to date ($$$$key)"; \
	else \
	  rm -f $(call keys,$(1))/views; \
	  for corner in $(VIEW_CORNERS); do \
	    $(call orfs,$(1),views) CORNERS=$$$$corner VIEW_SOURCE_DIR=$(BUILD_DIR)/$(1)/eco \
	      VIEW_SOURCE_STEM=6_final VIEWS_DIR=$(BUILD_DIR)/$(1)/views LOG_DIR=$(BUILD_DIR)/$(1)/views/logs \
	      RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=view_$$$$corner run || exit 1; \
	  done; \
	  echo $$$$key > $(call keys,$(1))/views; \
	fi
endef

# HAND-OFF
# Every level's views in HANDOFF_DIR/<level>/, from its ECO'd database: GDS,
# netlist, LEF, Liberty and SPEF at each corner, and an SDC for each mode and
# corner. Each outline of the top is a level of its own. Each SDC is the
# mode's constraints as OpenROAD writes them back in a session with only its
# corner loaded, with every variable resolved. A fresh sta then reads it with
# only the netlist and that corner's Liberty and SPEF, and must find the
# worst setup and hold slack of the level's sign-off run (its report.json in
# SIGNOFF_DIR) for that mode and corner within HANDOFF_TOLERANCE_PS. Both
# sessions read the kit's sequential Liberty as scripts/icg_liberty.py copies
# it into HANDOFF_DIR/liberty/, so that clock gates held open by scan_en pass
# the clock in OpenSTA.
HANDOFF_DIR          ?= $(BUILD_DIR)/handoff
HANDOFF_OUTLINES     := rhe_top rhe_top_strip
HANDOFF_LEVELS       := rhe_partition $(HANDOFF_OUTLINES)
HANDOFF_MODES        := func shift
HANDOFF_SCRIPTS      := $(CURDIR)/scripts
HANDOFF_TOLERANCE_PS ?= 0.5
SIGNOFF_DIR          ?= $(BUILD_DIR)/signoff

# The sign-off command's names of the flow's corners.
signoff_corner_slow    := SS
signoff_corner_typical := TT
signoff_corner_fast    := FF

$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_handoff_cores := 4))

handoff_views_dir    = $(if $(filter rhe_partition,$(1)),$(VIEWS_DIR),$(BUILD_DIR)/$(1)/views)
handoff_views_target = $(if $(filter rhe_partition,$(1)),rhe_partition-abstract,$(1)-views)
handoff_design       = $(strip $(call orfs_value,$(1),DESIGN_NAME))

# $(1) level, $(2) corner, $(3) the corner's prefix in the flow's variables
define handoff_corner
	@libs=$$$$($(PYTHON) $(HANDOFF_SCRIPTS)/icg_liberty.py --out $(HANDOFF_DIR)/liberty \
	  $$(strip $$(call orfs_value,$(1),$(3)_LIB_FILES))) || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_DIR)/logs/$(1); \
	  $(call orfs,$(1),handoff) CORNERS=$(2) $(3)_LIB_FILES="$$$$libs" HANDOFF_MODE=$$$$mode \
	    HANDOFF_SOURCE=$(BUILD_DIR)/$(1)/eco CONSTRAINTS_DIR=$(CURDIR)/constraints \
	    HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) LOG_DIR=$$$$log \
	    RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$$${mode}_$(2) run \
	    > /dev/null || { tail -n 20 $$$$log/sdc_$$$${mode}_$(2).log; exit 1; }; \
	  LIB_FILES="$$$$libs" DESIGN_NAME=$$(call handoff_design,$(1)) HANDOFF_MODE=$$$$mode CORNER=$(2) \
	  SIGNOFF_CORNER=$(signoff_corner_$(2)) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) \
	  SIGNOFF_REPORT=$(SIGNOFF_DIR)/$(1)/report.json TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl \
	    > $$$$log/check_$$$${mode}_$(2).log 2>&1; \
	  status=$$$$?; \
	  grep '^PASS \|^FAIL ' $$$$log/check_$$$${mode}_$(2).log; \
	  [ $$$$status -eq 0 ] && tail -n 1 $$$$log/check_$$$${mode}_$(2).log | grep -qx 'SDC READ-BACK PASS' || exit 1; \
	done
endef

# $(1) level
define handoff_rule
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_views_target,$(1))
	$(if $(filter rhe_partition,$(1)),$$(if $$(filter-out eco,$$(ABSTRACT_SOURCE)),$$(error \
	  the hand-off takes the partition's views from its ECO round, not from $$(ABSTRACT_SOURCE))))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@rm -f $(HANDOFF_DIR)/$(1)/*.sdc
	$(call orfs,$(1),handoff) CORNERS='$(VIEW_CORNERS)' HANDOFF_SOURCE=$(BUILD_DIR)/$(1)/eco \
	  HANDOFF_VIEWS=$(call handoff_views_dir,$(1)) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) \
	  LOG_DIR=$(HANDOFF_DIR)/logs/$(1) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_views.tcl \
	  RUN_LOG_NAME_STEM=views run
$(call handoff_corner,$(1),slow,SLOW)
$(call handoff_corner,$(1),typical,TYPICAL)
$(call handoff_corner,$(1),fast,FAST)
endef

$(foreach outline,$(HANDOFF_OUTLINES),$(eval $(call top_views_rule,$(outline))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rule,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))

# SIGN-OFF
# Every level from its sources to GDS, ECO rounds and last ECOs included, then the
# sign-off command on each level and the project's own checks on the final
# databases. Independent parts run side by side, each at its own pinned
# thread count: the partition's sign-off beside the top's flow, then the
# top's sign-off and own checks beside the strip revision's flow and its
# sign-off, which reads the partition's verdict. Every part
# runs; the target fails if any of them failed. Each part's start, end and
# exit status are appended to SIGNOFF_TIMES, so that a stopped run, started
# again on the same build folder, shows what each start ran; the stage keys
# rebuild nothing that was built.
SIGNOFF_CORES ?= 7
SIGNOFF_TIMES ?= $(BUILD_DIR)/signoff_times.log

# $(1) part name, $(2) command
signoff_part = { echo "$$(date -u +%FT%TZ) start $(1)" >> $(SIGNOFF_TIMES); \
  ( $(2) ); status=$$?; \
  echo "$$(date -u +%FT%TZ) end $(1) exit $$status" >> $(SIGNOFF_TIMES); \
  [ $$status -eq 0 ] || echo $(1) >> $(SIGNOFF_TIMES).failed; }

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_TIMES)); rm -f $(SIGNOFF_TIMES).failed; \
	echo "$$(date -u +%FT%TZ) make signoff at $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" >> $(SIGNOFF_TIMES); \
	$(call signoff_part,partition-flow,$(MAKE) rhe_partition-abstract) || exit 1; \
	test ! -e $(SIGNOFF_TIMES).failed || { echo "SIGNOFF TARGET FAIL: partition-flow"; exit 1; }; \
	$(call signoff_part,partition-signoff,signoff run signoff/rhe_partition.toml -j $(SIGNOFF_CORES) --record) & \
	$(call signoff_part,top-flow,$(MAKE) rhe_top-eco) & \
	wait; \
	if grep -qx top-flow $(SIGNOFF_TIMES).failed 2>/dev/null; then \
	  echo "SIGNOFF TARGET FAIL: top-flow (and all that follows it)"; exit 1; fi; \
	{ $(call signoff_part,top-signoff,signoff run signoff/rhe_top.toml -j $(SIGNOFF_CORES) --record); \
	  $(call signoff_part,own-checks,$(MAKE) own-checks); \
	  $(call signoff_part,idle-power,$(MAKE) idle-power); \
	  $(call signoff_part,flat-timing,$(MAKE) flat-timing); \
	  $(call signoff_part,xcheck,scripts/xcheck.sh); } & \
	{ $(call signoff_part,strip-flow,$(MAKE) rhe_top_strip-eco); \
	  if ! grep -qx strip-flow $(SIGNOFF_TIMES).failed 2>/dev/null; then \
	    $(call signoff_part,strip-signoff,$(MAKE) rhe_top_strip-signoff); fi; } & \
	wait; \
	if [ -e $(SIGNOFF_TIMES).failed ]; then \
	  echo "SIGNOFF TARGET FAIL: $$(tr '\n' ' ' < $(SIGNOFF_TIMES).failed)"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

.PHONY: $(STAGES)
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(level)-$(stage))))

# STAGE REPORT
# Cells, utilization, slow-corner paths by class, a global-route congestion
# estimate and a picture of one stage's database; the log lands in the level's
# logs as report_<stage>.log.
REPORT_STAGE ?= 3_place

define report_rule
.PHONY: $(1)-report
$(1)-report:
	@mkdir -p $(BUILD_DIR)/$(1)/images
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) REPORT_STAGE=$(REPORT_STAGE) \
	  REPORT_IMAGE=$(BUILD_DIR)/$(1)/images/$(REPORT_STAGE).png \
	  RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) run
endef

$(foreach level,$(LEVELS),$(eval $(call report_rule,$(level))))

# LAYOUT PICTURE
# A picture of a level's routed database (IMAGE_ODB, the top's final one
# unless told) for the run records.
IMAGE_ODB ?= $(BUILD_DIR)/rhe_top/results/asap7/rhe_top/base/6_final.odb
IMAGE_PNG ?= $(BUILD_DIR)/images/layout.png

.PHONY: layout-image
layout-image:
	@mkdir -p $(dir $(IMAGE_PNG))
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(IMAGE_ODB) REPORT_IMAGE=$(IMAGE_PNG) \
	  openroad -exit -no_init -no_splash scripts/layout_image.tcl

# PLACEMENT GATES
# Held on the partition after global placement in CI; CHECK_LEVEL and
# CHECK_ODB (a stage's file in the results, or a path) select another
# database. The openroad run ends in a pipe, so a gate passes only on its
# own PASS line.
CHECK_LEVEL ?= rhe_partition
CHECK_ODB   ?= 3_3_place_gp.odb

# The revision runs under the top's design name.
check_design = $(patsubst rhe_top_strip,rhe_top,$(CHECK_LEVEL))

define check_rule
.PHONY: check-$(1)
check-$(1):
	@rm -f $(BUILD_DIR)/$(CHECK_LEVEL)/logs/asap7/$(check_design)/base/check_$(1).log
	$(call orfs,$(CHECK_LEVEL)) CHECK_ODB=$(CHECK_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_$(1).tcl RUN_LOG_NAME_STEM=check_$(1) run
	@grep -qx '$(2) CHECK PASS' $(BUILD_DIR)/$(CHECK_LEVEL)/logs/asap7/$(check_design)/base/check_$(1).log
endef

$(eval $(call check_rule,placed,PLACED))
$(eval $(call check_rule,floorplan,FLOORPLAN))

# FLAT CHECKS
# Gate-level idle power of the workload and flat timing of the top with its
# partitions, from each level's final netlist and SPEF once the flow has
# written them, else from placement as an estimate. Neither is part of CI.
.PHONY: idle-power flat-timing
IDLE_POWER_CORES := 4

idle-power:
	NUM_CORES=$(IDLE_POWER_CORES) FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) scripts/idle_power.sh

flat-timing:
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) scripts/flat_timing.sh

# TWO-LANE BENCH
# The bench's malformed run, with its stripped-string rows, on the RTL at
# HASH_LANES = 2 with cases written for two lanes. The bench's other runs
# hold bounds set for four lanes (runs/two_lane_bench.rst).
.PHONY: two-lane-bench
two-lane-bench:
	FLOW_HOME=$(FLOW_HOME) TWO_LANE_OUT=$(BUILD_DIR)/two_lanes scripts/two_lane_bench.sh

# CI
# From a clean checkout: the model, the sign-off groups that need no layout,
# the partition through global placement with its gates, both levels'
# constraints on their early databases, the X check, the check of the
# holding registers' loads and the two-lane bench. A sign-off run that ends
# OPEN or PARTIAL exits 0.

.PHONY: ci
ci:
	$(PYTHON) model/test_model.py
	signoff run signoff/rhe_partition.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_rhe_partition
	signoff run signoff/rhe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_rhe_top
	$(MAKE) rhe_partition-place_gp
	$(MAKE) CHECK_LEVEL=rhe_partition CHECK_ODB=3_3_place_gp.odb check-placed
	$(MAKE) CHECK_LEVEL=rhe_partition CHECK_ODB=3_3_place_gp.odb check-floorplan
	signoff run signoff/rhe_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb --out $(BUILD_DIR)/signoff/early_rhe_partition
	$(MAKE) ABSTRACT_SOURCE=3_3_place_gp rhe_top-synth
	signoff run signoff/rhe_top.toml --early $(BUILD_DIR)/rhe_top/results/asap7/rhe_top/base/1_2_yosys.v --out $(BUILD_DIR)/signoff/early_rhe_top
	scripts/xcheck.sh
	yosys -q -s scripts/check_held_loads.ys
	$(MAKE) two-lane-bench

# OWN CHECKS
# The project's own checks on both levels' databases of one stage (OWN_STAGE,
# 6_final unless told; OWN_PARTITION_STAGE and OWN_TOP_STAGE part the levels),
# written to OWN_OUT; they run no flow step and write nothing in the levels'
# build trees. Every check runs, and the target fails if any of them failed.
# Port skew needs a clock tree: 4_cts or later.
OWN_STAGE           ?= 6_final
OWN_PARTITION_STAGE ?= $(OWN_STAGE)
OWN_TOP_STAGE       ?= $(OWN_STAGE)
OWN_OUT             ?= $(BUILD_DIR)/own_checks/$(OWN_PARTITION_STAGE)-$(OWN_TOP_STAGE)

own_stage = $(if $(filter rhe_top,$(1)),$(OWN_TOP_STAGE),$(OWN_PARTITION_STAGE))
# A level's final database is its ECO round's, once that has run.
own_eco = $(and $(filter 6_final,$(call own_stage,$(1))),$(wildcard $(BUILD_DIR)/$(1)/eco/6_final.odb))
own_odb = $(if $(call own_eco,$(1)),$(BUILD_DIR)/$(1)/eco/6_final.odb,$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/$(call own_stage,$(1)).odb)
own_run = openroad -exit -no_init -no_splash $(CURDIR)/scripts/$(1).tcl > $(OWN_OUT)/$(2).log 2>&1; \
  status=$$?; grep -v '^\[WARNING STA-1212\]' $(OWN_OUT)/$(2).log; \
  [ $$status -eq 0 ] && tail -n 1 $(OWN_OUT)/$(2).log | grep -q ' PASS$$' || failed="$$failed $(2)"

# $(1) level, $(2) corner, $(3) the corner's prefix in the flow's variables
own_skew = LIB_FILES='$(strip $(call orfs_value,$(1),$(3)_LIB_FILES))' CORNER=$(2) \
  CHECK_ODB=$(call own_odb,$(1)) SDC_FILE=$(strip $(call orfs_value,$(1),FUNC_SDC_FILE)) \
  LAYER_RC_FILE=$(strip $(call orfs_value,$(1),LAYER_PARASITICS_FILE)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(call own_run,check_port_skew,port_skew_$(1)_$(2))

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_OUT); failed=; \
	PARTITION_ODB=$(call own_odb,rhe_partition) TOP_ODB=$(call own_odb,rhe_top) $(call own_run,check_slvt,slvt); \
	CHECK_ODB=$(call own_odb,rhe_top) $(call own_run,check_channels,channels); \
	CHECK_ODB=$(call own_odb,rhe_partition) $(call own_run,check_utilization,utilization_rhe_partition); \
	CHECK_ODB=$(call own_odb,rhe_top) $(call own_run,check_utilization,utilization_rhe_top); \
	$(call own_skew,rhe_partition,slow,SLOW); \
	$(call own_skew,rhe_partition,fast,FAST); \
	$(call own_skew,rhe_top,slow,SLOW); \
	$(call own_skew,rhe_top,fast,FAST); \
	for level in $(LEVELS); do \
	  BUILD_DIR=$(BUILD_DIR) SCAN_OUT=$(OWN_OUT)/scan_shift_$$level \
	    SCAN_STAGE=$$([ $$level = rhe_top ] && echo $(OWN_TOP_STAGE) || echo $(OWN_PARTITION_STAGE)) \
	    PARTITION_STAGE=$(OWN_PARTITION_STAGE) scripts/scan_shift.sh $$level \
	    > $(OWN_OUT)/scan_shift_$$level.log 2>&1 || failed="$$failed scan_shift_$$level"; \
	  cat $(OWN_OUT)/scan_shift_$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# POWER SOURCES
# The assumed chip grid's joins with the top's M7 straps, and the top's M6
# joins over one partition, written into the [power] tables of the sign-off
# configurations from the ECO'd top. Run again whenever the top's grid moves.
.PHONY: power-sources
power-sources:
	TOP_ODB=$(TOP_ECO_DIR)/6_final.odb TOP_CONFIG=signoff/rhe_top.toml \
	  PARTITION_CONFIG=signoff/rhe_partition.toml \
	  openroad -exit -no_init -no_splash scripts/power_sources.tcl

# STRIP REVISION
# The top's south-strip outline, made from the frozen top's ECO'd routed
# database: eco/rhe_top_strip.tcl writes its floorplan, the stages from
# placement on run on it in a work folder of its own with the top's settings,
# then the top's ECO round and a last ECO of the revision's own. Its config includes the top's and
# overrides some of its sections, so each key covers the stage's section of
# both configs and the hooks they name. The floorplan's key takes the frozen
# database by content, not the top's ECO key, so that a change of the ECO
# script that leaves the frozen top as it is does not run the revision again.
STRIP_CONFIGS    := --config flow/rhe_top/config.mk --config flow/rhe_top_strip/config.mk
STRIP_SCRIPT     := $(CURDIR)/eco/rhe_top_strip.tcl
STRIP_FIX_SCRIPT  := $(CURDIR)/eco/rhe_top_strip_fix.tcl
STRIP_HOLD_SCRIPT := $(CURDIR)/eco/rhe_top_strip_hold.tcl
STRIP_FIX_SCRIPTS := $(STRIP_FIX_SCRIPT) $(STRIP_HOLD_SCRIPT) $(CURDIR)/eco/rhe_top_strip_route.tcl \
  $(CURDIR)/eco/rhe_top_port_fixes.tcl
STRIP_START      ?= $(TOP_ROUND_DIR)/6_final.odb
STRIP_ROUND_DIR  := $(BUILD_DIR)/rhe_top_strip/round
STRIP_ECO_DIR    := $(BUILD_DIR)/rhe_top_strip/eco
STRIP_STAGES     := place cts route final

.PHONY: rhe_top_strip-floorplan
rhe_top_strip-floorplan: rhe_top-round
	@mkdir -p $(call keys,rhe_top_strip)
	@key=$$($(PYTHON) scripts/stage_key.py $(STRIP_CONFIGS) --sections FLOORPLAN \
	    --extra '$(DONT_USE_CELLS)' --files $(STRIP_SCRIPT) $(STRIP_START)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_top_strip)/floorplan 2>/dev/null)" ]; then \
	  echo "rhe_top_strip floorplan: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_top_strip)/floorplan; \
	  $(call orfs,rhe_top_strip,floorplan) STRIP_START_ODB=$(STRIP_START) \
	    RUN_SCRIPT=$(STRIP_SCRIPT) RUN_LOG_NAME_STEM=2_strip run && \
	  echo $$key > $(call keys,rhe_top_strip)/floorplan; \
	fi

# $(1) stage
define strip_stage_rule
.PHONY: rhe_top_strip-$(1)
rhe_top_strip-$(1): rhe_top_strip-$($(1)_previous)
	@key=$$$$($(PYTHON) scripts/stage_key.py $(STRIP_CONFIGS) --sections '$($(1)_sections)' \
	    --previous $(call keys,rhe_top_strip)/$($(1)_previous) --extra '$(DONT_USE_CELLS)') || exit 1; \
	if [ "$$$$key" = "$$$$(cat $(call keys,rhe_top_strip)/$(1) 2>/dev/null)" ]; then \
	  echo "rhe_top_strip $(1): up to date ($$$$key)"; \
	else \
	  rm -f $(call keys,rhe_top_strip)/$(1); \
	  $(call orfs,rhe_top_strip,$(1)) $($(1)_targets) && \
	  echo $$$$key > $(call keys,rhe_top_strip)/$(1); \
	fi
endef

$(foreach stage,$(STRIP_STAGES),$(eval $(call strip_stage_rule,$(stage))))

.PHONY: rhe_top_strip-round
rhe_top_strip-round: rhe_top_strip-final
	@mkdir -p $(STRIP_ROUND_DIR)/logs
	@key=$$($(PYTHON) scripts/stage_key.py $(STRIP_CONFIGS) --sections FINISH \
	    --previous $(call keys,rhe_top_strip)/final --extra '$(DONT_USE_CELLS)' \
	    --files $(TOP_ECO_SCRIPT)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_top_strip)/round 2>/dev/null)" ]; then \
	  echo "rhe_top_strip round: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_top_strip)/round; \
	  ECO_DIR=$(STRIP_ROUND_DIR) $(call orfs,rhe_top_strip,eco) LOG_DIR=$(STRIP_ROUND_DIR)/logs \
	    RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco run && \
	  echo $$key > $(call keys,rhe_top_strip)/round; \
	fi

# The last ECO works on the round's routed, extracted database and routes
# only the nets that it changes, then adds delay cells where its own
# extraction reads hold under the margin, in a second, smaller pass.
.PHONY: rhe_top_strip-eco
rhe_top_strip-eco: rhe_top_strip-round
	@mkdir -p $(STRIP_ECO_DIR)/logs
	@key=$$($(PYTHON) scripts/stage_key.py $(STRIP_CONFIGS) --sections 'LAST ECO' \
	    --previous $(call keys,rhe_top_strip)/round --extra '$(DONT_USE_CELLS)' \
	    --files $(STRIP_FIX_SCRIPTS)) || exit 1; \
	if [ "$$key" = "$$(cat $(call keys,rhe_top_strip)/eco 2>/dev/null)" ]; then \
	  echo "rhe_top_strip eco: up to date ($$key)"; \
	else \
	  rm -f $(call keys,rhe_top_strip)/eco; \
	  $(call eco_pass,rhe_top_strip,$(STRIP_ROUND_DIR),$(STRIP_ECO_DIR),$(STRIP_FIX_SCRIPT),6_fix) && \
	  $(call eco_pass,rhe_top_strip,$(STRIP_ECO_DIR),$(STRIP_ECO_DIR),$(STRIP_HOLD_SCRIPT),6_fix_hold) && \
	  $(call orfs,rhe_top_strip,eco) RESULTS_DIR=$(STRIP_ECO_DIR) OBJECTS_DIR=$(STRIP_ECO_DIR)/objects \
	    LOG_DIR=$(STRIP_ECO_DIR)/logs do-gds && \
	  echo $$key > $(call keys,rhe_top_strip)/eco; \
	fi

# The chip grid's joins with the revision's M7 straps, cut to its outline.
.PHONY: strip-power-sources
strip-power-sources:
	TOP_ODB=$(STRIP_ECO_DIR)/6_final.odb TOP_CONFIG=signoff/rhe_top_strip.toml \
	  openroad -exit -no_init -no_splash scripts/power_sources.tcl

# Pins of the kept edges against the first outline's final database, and
# the south pins' move. STRIP_ODB is the revision's final database unless
# told.
STRIP_ODB      ?= $(STRIP_ECO_DIR)/6_final.odb
STRIP_PINS_LOG ?= $(BUILD_DIR)/rhe_top_strip/check_strip_pins.log

.PHONY: strip-pins
strip-pins:
	@mkdir -p $(dir $(STRIP_PINS_LOG))
	FROZEN_ODB=$(TOP_ECO_DIR)/6_final.odb REVISION_ODB=$(STRIP_ODB) \
	  openroad -exit -no_init -no_splash scripts/check_strip_pins.tcl 2>&1 | tee $(STRIP_PINS_LOG)
	@grep -qx 'STRIP PINS CHECK PASS' $(STRIP_PINS_LOG)

# The own checks, idle power and flat timing of the revision run as on the
# first outline, from a view of the build folder in which the top is the
# revision.
STRIP_VIEW := $(BUILD_DIR)/strip_view

.PHONY: strip-own-checks
strip-own-checks:
	@mkdir -p $(STRIP_VIEW)
	@ln -sfn $(BUILD_DIR)/rhe_partition $(STRIP_VIEW)/rhe_partition
	@ln -sfn $(BUILD_DIR)/rhe_top_strip $(STRIP_VIEW)/rhe_top
	@failed=; \
	$(MAKE) BUILD_DIR=$(STRIP_VIEW) OWN_OUT=$(STRIP_VIEW)/own_checks own-checks || failed="$$failed own-checks"; \
	$(MAKE) BUILD_DIR=$(STRIP_VIEW) idle-power || failed="$$failed idle-power"; \
	$(MAKE) BUILD_DIR=$(STRIP_VIEW) flat-timing || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "STRIP OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "STRIP OWN CHECKS PASS"

# The pin comparison and the own checks run beside the sign-off command.
.PHONY: rhe_top_strip-signoff
rhe_top_strip-signoff: rhe_top_strip-eco
	@rm -f $(BUILD_DIR)/rhe_top_strip/signoff.failed; \
	{ signoff run signoff/rhe_top_strip.toml -j $(SIGNOFF_CORES) --record || \
	    echo rhe_top_strip >> $(BUILD_DIR)/rhe_top_strip/signoff.failed; } & \
	{ $(MAKE) strip-pins || echo strip-pins >> $(BUILD_DIR)/rhe_top_strip/signoff.failed; \
	  $(MAKE) strip-own-checks || echo strip-own-checks >> $(BUILD_DIR)/rhe_top_strip/signoff.failed; } & \
	wait; \
	if [ -e $(BUILD_DIR)/rhe_top_strip/signoff.failed ]; then \
	  echo "STRIP REVISION FAIL: $$(tr '\n' ' ' < $(BUILD_DIR)/rhe_top_strip/signoff.failed)"; exit 1; fi; \
	echo "STRIP REVISION PASS"
