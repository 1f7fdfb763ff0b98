# Nassau-ULC implementation flow
#
#   make synth|floorplan|global|place|views|image LEVEL=ulc_slice|nassau_ulc
#
# Every stage has a content stamp under build/LEVEL/stamps. A stage reruns
# when the contents of its scripts, RTL, constraints or settings change, or
# when the checkpoint before it was rewritten.

LEVEL ?= ulc_slice
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# Trial parameter overrides of the level's top, for example PARAMS=WINDOW_DEPTH=12
PARAMS ?=

include flow/$(LEVEL).mk

# Threads of every stage: the level's own count (LEVEL_THREADS, 8 unless the
# level sets it). A count from the environment, as a parent make exports it,
# is replaced; one on make's command line stands. Runs repeat exactly only
# at one count, and the count enters the stage stamps.
THREADS := $(or $(LEVEL_THREADS),8)

# A sweep can build elsewhere, for example BUILD=/scratch/d12
BUILD ?= build/$(LEVEL)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
DESIGN_JSON := designs/$(LEVEL).json
DESIGN := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CLOCK_PERIOD_PS := $(shell $(PYTHON) -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' $(DESIGN_JSON))
SDC := constraints/$(LEVEL)/flow.sdc
SDC_FILES := $(SDC) constraints/$(LEVEL)/common.tcl $(wildcard constraints/$(LEVEL)/functional.tcl constraints/$(LEVEL)/test.tcl) /opt/signoff/sdc.tcl
VIEW_CORNERS ?= $(CORNERS)
# Sign-off modes, each read in turn by the swap stage's guard
MODES := func shift capture mbist
MODE_SDC_FILES := $(foreach mode,$(MODES),constraints/$(LEVEL)/$(mode).sdc)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BLOCK_DIR)/$(block).lef $(foreach corner,$(CORNERS),$(BLOCK_DIR)/$(block)_$(corner).lib))

# Clock slew at TT, in ps, at which the ECO upsizes a leaf driver (the limit is 60)
ECO_CLOCK_SLEW ?= 57
# 0 skips the ECO's edits and second routing
ECO_ROUTE ?= 1
# 1 makes the ECO's clock edits before its timing repairs, not after them
ECO_CLOCK_FIRST ?= 0
# Closing ECO: hold target in ps of its buffers, setup margin in ps of its
# repair, the corners of its find sessions, and how many of them run at once
# (each at CLOSE_THREADS)
CLOSE_HOLD_TARGET ?= 3
CLOSE_SETUP_TARGET ?= 3
# Slew in ps at SS above which an input of a hardened block gets a buffer
CLOSE_BLOCK_SLEW ?= 250
CLOSE_CORNERS ?= ss tt ff
CLOSE_JOBS ?= 4
CLOSE_THREADS ?= 3
# Register groups clocked earlier than this share of the period before the
# mean get a delay buffer in the ECO (empty: none)
ECO_GROUP_BAND ?=

export FLOW_HOME THREADS DESIGN RTL_FILES PARAMS BLACKBOXES CLOCK_PERIOD_PS SDC CORNERS ECO_CLOCK_SLEW ECO_ROUTE \
  ECO_CLOCK_FIRST ECO_GROUP_BAND CLOSE_HOLD_TARGET CLOSE_SETUP_TARGET CLOSE_BLOCK_SLEW CLOSE_CORNERS MODES \
  BLOCKS BLOCK_DIR TOP_LAYER PLACE_DENSITY PLACE_RELIEF HOLD_MARGIN REPAIR_TNS SCAN_CHAINS STATIC_PORTS \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER ROUTE_ADJUSTMENT ROUTE_RESUME
export OUT := $(BUILD)

SESSION_FILES := flow/platform.tcl flow/load.tcl $(SDC_FILES)
SETTINGS := LEVEL=$(LEVEL) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) CORNERS=$(CORNERS) \
  BLOCKS=$(BLOCKS) TOP_LAYER=$(TOP_LAYER)

stamp = $(shell bash flow/stamp.sh $(STAMPS)/$(1) $(2) -- $(3))

SYNTH_STAMP := $(call stamp,synth,flow/synth.tcl flow/platform.tcl flow/cell_count.py $(RTL_FILES),$(SETTINGS) \
  PARAMS=$(PARAMS) BLACKBOXES=$(BLACKBOXES) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS))
FLOORPLAN_STAMP := $(call stamp,floorplan,$(FLOORPLAN_SCRIPT) flow/scan_replace.tcl $(SESSION_FILES),$(SETTINGS))
PDN_STAMP := $(call stamp,pdn,$(PDN_SCRIPT) $(SESSION_FILES),$(SETTINGS))
GLOBAL_STAMP := $(call stamp,global,flow/global_place.tcl flow/scan_stitch.tcl $(SESSION_FILES),$(SETTINGS) \
  PLACE_DENSITY=$(PLACE_DENSITY) PLACE_RELIEF="$(PLACE_RELIEF)" SCAN_CHAINS=$(SCAN_CHAINS) STATIC_PORTS=$(STATIC_PORTS))
PLACE_STAMP := $(call stamp,place,flow/place.tcl flow/path_summary.tcl $(SESSION_FILES),$(SETTINGS) HOLD_MARGIN=$(HOLD_MARGIN) \
  REPAIR_TNS=$(REPAIR_TNS) STATIC_PORTS=$(STATIC_PORTS))
CTS_STAMP := $(call stamp,cts,$(CTS_SCRIPT) flow/cts_small_gates.tcl flow/stage_reports.tcl flow/path_summary.tcl $(SESSION_FILES),$(SETTINGS) \
  HOLD_MARGIN=$(HOLD_MARGIN) REPAIR_TNS=$(REPAIR_TNS) STATIC_PORTS=$(STATIC_PORTS) \
  CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER))
GRT_STAMP := $(call stamp,grt,flow/grt.tcl flow/tree_built.tcl flow/stage_reports.tcl flow/path_summary.tcl $(SESSION_FILES),$(SETTINGS) \
  HOLD_MARGIN=$(HOLD_MARGIN) REPAIR_TNS=$(REPAIR_TNS) STATIC_PORTS=$(STATIC_PORTS) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT))
ROUTE_STAMP := $(call stamp,route,flow/route.tcl flow/tree_built.tcl $(SESSION_FILES),$(SETTINGS))
ECO_STAMP := $(call stamp,eco,flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/tree_built.tcl flow/stage_reports.tcl \
  flow/path_summary.tcl $(SESSION_FILES),$(SETTINGS) \
  HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE=$(ECO_ROUTE) \
  ECO_CLOCK_FIRST=$(ECO_CLOCK_FIRST) ECO_GROUP_BAND=$(ECO_GROUP_BAND))
SWAP_STAMP := $(call stamp,swap,flow/vt_swap.tcl flow/tree_built.tcl $(SESSION_FILES) $(MODE_SDC_FILES),$(SETTINGS) HOLD_MARGIN=$(HOLD_MARGIN) \
  MODES=$(MODES))
CLOSE_STAMP := $(call stamp,close,flow/eco_close.tcl flow/eco_close_route.tcl flow/tree_built.tcl $(SESSION_FILES) $(MODE_SDC_FILES),$(SETTINGS) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) MODES=$(MODES) CLOSE_HOLD_TARGET=$(CLOSE_HOLD_TARGET) \
  CLOSE_SETUP_TARGET=$(CLOSE_SETUP_TARGET) CLOSE_BLOCK_SLEW=$(CLOSE_BLOCK_SLEW) CLOSE_CORNERS=$(CLOSE_CORNERS))
CLOSE2_STAMP := $(call stamp,close2,flow/eco_close.tcl flow/eco_close_route.tcl flow/extract.tcl flow/tree_built.tcl $(SESSION_FILES) $(MODE_SDC_FILES),$(SETTINGS) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) MODES=$(MODES) CLOSE_HOLD_TARGET=$(CLOSE_HOLD_TARGET) \
  CLOSE_SETUP_TARGET=$(CLOSE_SETUP_TARGET) CLOSE_BLOCK_SLEW=$(CLOSE_BLOCK_SLEW) CLOSE_CORNERS=$(CLOSE_CORNERS))
FINAL_STAMP := $(call stamp,final,flow/final.tcl flow/tree_built.tcl flow/stage_reports.tcl flow/path_summary.tcl $(SESSION_FILES),$(SETTINGS))
GDS_STAMP := $(call stamp,gds,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt,$(SETTINGS))
VIEWS_STAMP := $(call stamp,views,flow/views.tcl flow/tree_built.tcl $(SESSION_FILES),$(SETTINGS) VIEW_CORNERS=$(VIEW_CORNERS))

.DELETE_ON_ERROR:
.PHONY: synth floorplan global place cts grt route eco swap close close2 final gds views early-views image cells \
  slice-synth slice-place slice-views top-synth top-place ci-place ci signoff formal bumps clean-level

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
swap: $(BUILD)/5_4_swap.odb
close: $(BUILD)/5_5_close.odb
close2: $(BUILD)/5_6_close.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/$(DESIGN).lef
image: $(BUILD)/3_place.png

# Synthesis
$(BUILD)/1_synth.v: $(SYNTH_STAMP)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -n 30 $(LOGS)/1_synth.log; exit 1)
	$(PYTHON) flow/cell_count.py $(BUILD)/synth_stat.json | tee $(BUILD)/synth_cells.txt
	@printf '%s\n' 'TOP_LAYER = $(TOP_LAYER)' 'CORNERS = $(CORNERS)' 'PLACE_DENSITY = $(PLACE_DENSITY)' \
	  'SCAN_CHAINS = $(SCAN_CHAINS)' 'HOLD_MARGIN = $(HOLD_MARGIN)' 'THREADS = $(THREADS)' > $(BUILD)/settings.mk

cells: $(BUILD)/1_synth.v
	@cat $(BUILD)/synth_cells.txt

# Floorplan with scan flops, then the power grid
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(BLOCK_VIEWS) $(FLOORPLAN_STAMP)
	@mkdir -p $(LOGS)
	$(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOORPLAN_SCRIPT) > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -n 30 $(LOGS)/2_1_floorplan.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb $(PDN_STAMP)
	$(OPENROAD) -exit -no_init -threads $(THREADS) $(PDN_SCRIPT) > $(LOGS)/2_2_pdn.log 2>&1 || (tail -n 30 $(LOGS)/2_2_pdn.log; exit 1)

# Global placement with scan stitching, then repair and legalization
$(BUILD)/3_1_global.odb: $(BUILD)/2_floorplan.odb $(GLOBAL_STAMP)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/global_place.tcl > $(LOGS)/3_1_global.log 2>&1 || (tail -n 30 $(LOGS)/3_1_global.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/3_1_global.odb $(PLACE_STAMP)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl > $(LOGS)/3_2_place.log 2>&1 || (tail -n 30 $(LOGS)/3_2_place.log; exit 1)
	@cat $(BUILD)/reports/place_summary.txt

# Clock tree and repair
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(CTS_STAMP)
	$(OPENROAD) -exit -no_init -threads $(THREADS) $(CTS_SCRIPT) > $(LOGS)/4_cts.log 2>&1 || (tail -n 30 $(LOGS)/4_cts.log; exit 1)
	@cat $(BUILD)/reports/cts_summary.txt

# Global and detailed routing
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(GRT_STAMP)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/grt.tcl > $(LOGS)/5_1_grt.log 2>&1 || (tail -n 30 $(LOGS)/5_1_grt.log; exit 1)
	@cat $(BUILD)/reports/grt_summary.txt

# ROUTE_RESUME=<snapshot>: go on from a database that a stopped routing
# wrote after one of its iterations (flow/route.tcl); not part of the stamp.
# A resumed routing that stops on pins without access points is started
# again with those nets' wires taken up, up to four times.
ROUTE_LOG := $(LOGS)/5_2_route$(if $(ROUTE_RESUME),_resume).log
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(ROUTE_STAMP)
	@rm -f $(BUILD)/route_resume_retry; status=0; log=$(ROUTE_LOG); \
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl > $$log 2>&1 || status=$$?; try=0; \
	while [ $$status -ne 0 ] && [ -f $(BUILD)/route_resume_retry ] && [ $$try -lt 4 ]; do \
	  try=$$((try + 1)); log=$(LOGS)/5_2_route_resume$$try.log; status=0; \
	  echo "route: resuming again ($$try of 4), nets in $(BUILD)/route_resume_access.txt"; \
	  rm -f $(BUILD)/route_resume_retry; \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl > $$log 2>&1 || status=$$?; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 30 $$log; rm -f $@; exit 1; fi

# Timing ECO on the routed database: extraction in a session of its own, then
# clock slew, setup and hold against the extracted wires, and routing of the
# touched nets only
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(ECO_STAMP)
	ECO_PHASE=extract $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl > $(LOGS)/5_3_eco_extract.log 2>&1 || (tail -n 30 $(LOGS)/5_3_eco_extract.log; exit 1)
	@rm -f $(BUILD)/5_3_eco_retry; status=0; \
	ECO_PHASE=repair $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || status=$$?; \
	log=$(LOGS)/5_3_eco.log; try=0; \
	while [ $$status -ne 0 ] && [ -f $(BUILD)/5_3_eco_retry ] && [ $$try -lt 2 ]; do \
	  try=$$((try + 1)); log=$(LOGS)/5_3_eco_route$$try.log; status=0; \
	  echo "ECO: routing again in a fresh session ($$try of 2), nets in $(BUILD)/5_3_eco_access.txt"; \
	  rm -f $(BUILD)/5_3_eco_retry; \
	  ECO_PHASE=route $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl > $$log 2>&1 || status=$$?; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 30 $$log; rm -f $@; exit 1; fi
	@cat $(BUILD)/reports/eco_before_summary.txt

# Threshold-voltage swaps against extracted wires, which need no routing
$(BUILD)/5_4_swap.odb: $(BUILD)/5_3_eco.odb $(SWAP_STAMP)
	SWAP_PHASE=find $(OPENROAD) -exit -no_init -threads $(THREADS) flow/vt_swap.tcl > $(LOGS)/5_4_swap_find.log 2>&1 || (tail -n 30 $(LOGS)/5_4_swap_find.log; exit 1)
	@for mode in $(MODES); do \
	  SWAP_PHASE=guard SDC=constraints/$(LEVEL)/$$mode.sdc $(OPENROAD) -exit -no_init -threads $(THREADS) flow/vt_swap.tcl \
	    > $(LOGS)/5_4_swap_guard_$$mode.log 2>&1 || { tail -n 30 $(LOGS)/5_4_swap_guard_$$mode.log; exit 1; }; \
	  grep 'vt swap guard' $(LOGS)/5_4_swap_guard_$$mode.log; \
	done
	SWAP_PHASE=apply $(OPENROAD) -exit -no_init -threads $(THREADS) flow/vt_swap.tcl > $(LOGS)/5_4_swap.log 2>&1 || (tail -n 30 $(LOGS)/5_4_swap.log; exit 1)
	@grep 'vt swap' $(LOGS)/5_4_swap_find.log $(LOGS)/5_4_swap.log

# Closing ECO on the swapped database: a find session for each mode and
# corner with the constraints read after the extracted wires, as sign-off
# reads them, then the edits in the functional mode at SS and routing of the
# touched nets (flow/eco_close.tcl)
$(BUILD)/5_5_close.odb: $(BUILD)/5_4_swap.odb $(CLOSE_STAMP)
	@rm -f $(BUILD)/reports/close_*.txt
	@for mode in $(MODES); do for corner in $(CLOSE_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(CLOSE_JOBS) -L 1 sh -c 'CLOSE_PHASE=find SDC=constraints/$(LEVEL)/$$0.sdc CORNERS=$$1 \
	    $(OPENROAD) -exit -no_init -threads $(CLOSE_THREADS) flow/eco_close.tcl > $(LOGS)/5_5_close_find_$$0_$$1.log 2>&1 \
	    || { tail -n 30 $(LOGS)/5_5_close_find_$$0_$$1.log; exit 255; }; grep "close find" $(LOGS)/5_5_close_find_$$0_$$1.log'
	@rm -f $(BUILD)/5_5_close_retry; status=0; \
	CLOSE_PHASE=edit SDC=constraints/$(LEVEL)/func.sdc CORNERS=ss $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_close.tcl \
	  > $(LOGS)/5_5_close.log 2>&1 || status=$$?; \
	log=$(LOGS)/5_5_close.log; try=0; \
	while [ $$status -ne 0 ] && [ -f $(BUILD)/5_5_close_retry ] && [ $$try -lt 2 ]; do \
	  try=$$((try + 1)); log=$(LOGS)/5_5_close_route$$try.log; status=0; \
	  echo "close: routing again in a fresh session ($$try of 2), nets in $(BUILD)/5_5_close_access.txt"; \
	  rm -f $(BUILD)/5_5_close_retry; \
	  CLOSE_PHASE=route SDC=constraints/$(LEVEL)/func.sdc CORNERS=ss $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_close.tcl \
	    > $$log 2>&1 || status=$$?; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 30 $$log; rm -f $@; exit 1; fi
	@cat $(BUILD)/reports/close_summary.txt

# Second pass of the closing ECO on the first pass's routed database. The
# first pass's routing of its edits slowed the top's clock trunk by up to
# 9.8 ps through the new wires beside it (top run 14), which moved hold and
# setup by as much, so the same script runs again on its own result: the
# result is extracted in a session of its own, and the script runs with OUT
# set to $(BUILD)/close2, where 5_4_swap.odb and 5_4_swap.spef are links to
# the first pass's database and that extraction (the script's input names).
CLOSE2 := $(BUILD)/close2
$(BUILD)/5_6_close.odb: $(BUILD)/5_5_close.odb $(CLOSE2_STAMP)
	@mkdir -p $(CLOSE2)/reports $(CLOSE2)/logs
	@rm -f $(CLOSE2)/*.odb $(CLOSE2)/*.spef $(CLOSE2)/reports/close_*.txt $(CLOSE2)/5_5_close_retry
	CHECKPOINT=$(BUILD)/5_5_close.odb SPEF_OUT=$(BUILD)/5_5_close.spef $(OPENROAD) -exit -no_init -threads $(THREADS) flow/extract.tcl \
	  > $(LOGS)/5_6_close_extract.log 2>&1 || (tail -n 30 $(LOGS)/5_6_close_extract.log; exit 1)
	ln -s ../5_5_close.odb $(CLOSE2)/5_4_swap.odb
	ln -s ../5_5_close.spef $(CLOSE2)/5_4_swap.spef
	@for mode in $(MODES); do for corner in $(CLOSE_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(CLOSE_JOBS) -L 1 sh -c 'OUT=$(CLOSE2) CLOSE_PHASE=find SDC=constraints/$(LEVEL)/$$0.sdc CORNERS=$$1 \
	    $(OPENROAD) -exit -no_init -threads $(CLOSE_THREADS) flow/eco_close.tcl > $(LOGS)/5_6_close_find_$$0_$$1.log 2>&1 \
	    || { tail -n 30 $(LOGS)/5_6_close_find_$$0_$$1.log; exit 255; }; grep "close find" $(LOGS)/5_6_close_find_$$0_$$1.log'
	@status=0; \
	OUT=$(CLOSE2) CLOSE_PHASE=edit SDC=constraints/$(LEVEL)/func.sdc CORNERS=ss $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_close.tcl \
	  > $(LOGS)/5_6_close.log 2>&1 || status=$$?; \
	log=$(LOGS)/5_6_close.log; try=0; \
	while [ $$status -ne 0 ] && [ -f $(CLOSE2)/5_5_close_retry ] && [ $$try -lt 2 ]; do \
	  try=$$((try + 1)); log=$(LOGS)/5_6_close_route$$try.log; status=0; \
	  echo "close, second pass: routing again in a fresh session ($$try of 2), nets in $(CLOSE2)/5_5_close_access.txt"; \
	  rm -f $(CLOSE2)/5_5_close_retry; \
	  OUT=$(CLOSE2) CLOSE_PHASE=route SDC=constraints/$(LEVEL)/func.sdc CORNERS=ss $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_close.tcl \
	    > $$log 2>&1 || status=$$?; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 30 $$log; rm -f $@; exit 1; fi
	cp $(CLOSE2)/5_5_close.odb $@
	@cat $(CLOSE2)/reports/close_summary.txt

# Fill, netlist, extraction and final timing
$(BUILD)/6_final.odb: $(BUILD)/5_6_close.odb $(FINAL_STAMP)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -n 30 $(LOGS)/6_final.log; exit 1)
	@cat $(BUILD)/reports/final_summary.txt

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# GDS: the cells' layouts and the blocks' GDS merged under the routed DEF.
# fakeram_256x64 comes as an abstract without layout.
GDS_IN := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach block,$(BLOCKS),$(BLOCK_DIR)/6_final.gds)
KLAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(foreach block,$(BLOCKS),$(BLOCK_DIR)/$(block).lef)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(foreach block,$(BLOCKS),$(BLOCK_DIR)/6_final.gds) $(GDS_STAMP)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(KLAYOUT_LEFS) > $(LOGS)/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_IN)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/6_gds.log 2>&1 \
	  || (tail -n 30 $(LOGS)/6_gds.log; rm -f $@; exit 1)
	@grep -E 'ERROR|Error' $(LOGS)/6_gds.log && { rm -f $@; exit 1; } || true

# Abstract and timing views of the routed level, one session a corner. They
# are written beside the old ones and replace them only where the content
# differs, so that a level built on them reruns only when they change.
$(BUILD)/$(DESIGN).lef: $(BUILD)/6_final.odb $(VIEWS_STAMP)
	@mkdir -p $(BUILD)/views_new
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  VIEW_DIR=$(BUILD)/views_new VIEW_CORNER=$$corner ALL_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl > $(LOGS)/4_views_$$corner.log 2>&1 \
	    || { tail -n 30 $(LOGS)/4_views_$$corner.log; rm -f $@; exit 1; }; \
	done
	@for file in $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib); do \
	  if cmp -s $(BUILD)/views_new/$$file $(BUILD)/$$file; then echo "views: $$file unchanged"; \
	  else mv $(BUILD)/views_new/$$file $(BUILD)/$$file; echo "views: $$file written"; fi; \
	done
	@rm -rf $(BUILD)/views_new

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN)_$(corner).lib): $(BUILD)/$(DESIGN).lef

# Early views from the clock tree stage, with estimated wires, for a top
# placed before the slice is routed (its clock latency runs ahead of the
# routed slice's, so the top's own sign-off uses the routed views)
EARLY_DIR := $(BUILD)/early
$(EARLY_DIR)/$(DESIGN).lef: $(BUILD)/4_cts.odb $(VIEWS_STAMP)
	@for corner in $(VIEW_CORNERS); do \
	  echo "early views: $$corner"; \
	  VIEW_STAGE=4_cts VIEW_DIR=$(EARLY_DIR) VIEW_CORNER=$$corner ALL_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl > $(LOGS)/4_early_views_$$corner.log 2>&1 \
	    || { tail -n 30 $(LOGS)/4_early_views_$$corner.log; rm -f $@; exit 1; }; \
	done

early-views: $(EARLY_DIR)/$(DESIGN).lef

# Placement picture
IMAGE_WIDTH ?= 500
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/layout_image.py
	ODB=$(BUILD)/3_place.odb PNG=$@ WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD) -python -exit flow/layout_image.py > $(LOGS)/3_image.log 2>&1 || (tail -n 30 $(LOGS)/3_image.log; exit 1)

# Level aliases
slice-synth:
	$(MAKE) synth LEVEL=ulc_slice
slice-place:
	$(MAKE) place LEVEL=ulc_slice
slice-views:
	$(MAKE) views LEVEL=ulc_slice
top-synth:
	$(MAKE) synth LEVEL=nassau_ulc
top-place: slice-views
	$(MAKE) place LEVEL=nassau_ulc

# The slice through global placement, with its chains stitched, for the
# early constraint check, and the top's synthesis. Repair and legalization
# would double the time of a landing.
ci-place:
	$(MAKE) global LEVEL=ulc_slice
	$(MAKE) synth LEVEL=nassau_ulc

ci:
	bash scripts/ci.sh

# Both levels to GDS with the slice's views, then sign-off of both levels and
# the own checks (scripts/signoff.sh says what passed)
signoff:
	$(MAKE) gds views LEVEL=ulc_slice
	$(MAKE) gds LEVEL=nassau_ulc
	bash scripts/signoff.sh

# Formal check of the list reader in the slice's environment, outside CI.
# The spoiled task loosens one assumption and must fail (sby's status 2);
# the proof stops after 20 minutes, and an undecided proof fails the target.
formal:
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/refill_bmc refill.sby bmc
	cd tests/formal && { sby -f -d $(CURDIR)/build/formal/refill_spoiled refill.sby spoiled; test $$? -eq 2; }
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/refill_prove refill.sby prove

# IR feed points of the top's bumps, from its power grid
bumps: build/nassau_ulc/2_floorplan.odb
	ODB=$< TOML=signoff/nassau_ulc.bumps.toml $(OPENROAD) -exit -no_init scripts/bump_sources.tcl

clean-level:
	rm -rf $(BUILD)/*

# Hand-off views and other fragments
-include $(wildcard mk/*.mk)
