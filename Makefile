# Nassau-ULC implementation flow
#
#   make synth|floorplan|global|place|views|image LEVEL=ulc_slice|nassau_ulc
#
# Every stage has a content stamp under build/LEVEL/stamps. A stage reruns
# when the contents of its scripts, RTL, constraints or settings change, or
# when the checkpoint before it was rewritten.

LEVEL ?= ulc_slice
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# Trial parameter overrides of the level's top, for example PARAMS=WINDOW_DEPTH=12
PARAMS ?=

include flow/$(LEVEL).mk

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
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BLOCK_DIR)/$(block).lef $(foreach corner,$(CORNERS),$(BLOCK_DIR)/$(block)_$(corner).lib))

export FLOW_HOME THREADS DESIGN RTL_FILES PARAMS BLACKBOXES CLOCK_PERIOD_PS SDC CORNERS \
  BLOCKS BLOCK_DIR TOP_LAYER PLACE_DENSITY HOLD_MARGIN REPAIR_TNS SCAN_CHAINS STATIC_PORTS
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
  PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS=$(SCAN_CHAINS) STATIC_PORTS=$(STATIC_PORTS))
PLACE_STAMP := $(call stamp,place,flow/place.tcl flow/path_summary.tcl $(SESSION_FILES),$(SETTINGS) HOLD_MARGIN=$(HOLD_MARGIN) \
  REPAIR_TNS=$(REPAIR_TNS) STATIC_PORTS=$(STATIC_PORTS))
VIEWS_STAMP := $(call stamp,views,flow/views.tcl $(SESSION_FILES),$(SETTINGS) VIEW_CORNERS=$(VIEW_CORNERS))

.DELETE_ON_ERROR:
.PHONY: synth floorplan global place views image cells \
  slice-synth slice-place slice-views top-synth top-place ci-place ci clean-level

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb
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

# Abstract and timing views of the placed level, one session a corner
$(BUILD)/$(DESIGN).lef: $(BUILD)/3_place.odb $(VIEWS_STAMP)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  VIEW_CORNER=$$corner ALL_CORNERS="$(VIEW_CORNERS)" $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl > $(LOGS)/4_views_$$corner.log 2>&1 \
	    || { tail -n 30 $(LOGS)/4_views_$$corner.log; rm -f $@; exit 1; }; \
	done

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN)_$(corner).lib): $(BUILD)/$(DESIGN).lef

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

clean-level:
	rm -rf $(BUILD)/*
