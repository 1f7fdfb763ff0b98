# Hand-off views of both levels from their final databases, and a timing
# check of them: make handoff, make handoff-check

HANDOFF_LEVELS := ulc_slice nassau_ulc
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture mbist

# THREADS on make's command line enters every stage stamp of the Makefile,
# which would mark the level's whole build out of date, so the hand-off
# takes its own count.
HANDOFF_THREADS ?= 8

.PHONY: handoff handoff-level handoff-check handoff-check-level

ifeq ($(HANDOFF_LEVEL),)

# Each level runs in a make of its own with its own settings. The databases
# are taken as they stand: build them first with make gds (and views for the
# slice).
handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -f mk/handoff.mk handoff-level HANDOFF_LEVEL=$$level || exit 1; \
	done

# Every mode and corner of both levels timed from the hand-off files alone
handoff-check: handoff
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -f mk/handoff.mk handoff-check-level HANDOFF_LEVEL=$$level || exit 1; \
	done

else

include flow/$(HANDOFF_LEVEL).mk

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta

FINAL := build/$(HANDOFF_LEVEL)
HANDOFF_ROOT := build/handoff
HANDOFF_DIR := $(HANDOFF_ROOT)/$(HANDOFF_LEVEL)
HANDOFF_LOGS := $(HANDOFF_ROOT)/logs/$(HANDOFF_LEVEL)
BASE := $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
FIRST_CORNER := $(firstword $(HANDOFF_CORNERS))

LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(BASE)_$(corner).lib)
SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(BASE)_$(corner).spef)
MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(BASE)_$(mode).sdc)
HANDOFF_FILES := $(BASE).gds $(BASE).lef $(BASE).v $(LIBERTY) $(SPEF) $(MODE_SDC)

SESSION := FLOW_HOME=$(FLOW_HOME) THREADS=$(HANDOFF_THREADS) DESIGN=$(HANDOFF_LEVEL) OUT=$(FINAL) \
  BLOCKS="$(BLOCKS)" BLOCK_DIR="$(BLOCK_DIR)" CORNERS="$(CORNERS)"
SESSION_INPUTS := $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/platform.tcl flow/load.tcl flow/tree_built.tcl \
  $(wildcard constraints/$(HANDOFF_LEVEL)/*) /opt/signoff/sdc.tcl \
  $(foreach block,$(BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_DIR)/$(block)_$(corner).lib))

.DELETE_ON_ERROR:

handoff-level: $(HANDOFF_DIR)/SHA256SUMS
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > SHA256SUMS

# Layout and netlist
$(BASE).gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BASE).v: $(FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract and timing views, one session a corner. flow/views.tcl reads the
# flow's constraints without their input driver, which write_timing_model
# would count into every arc, and writes the LEF in the first corner's
# session.
define write_views
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "handoff $(HANDOFF_LEVEL): views at $(1)"
	@VIEW_CORNER=$(1) ALL_CORNERS="$(HANDOFF_CORNERS)" VIEW_DIR=$(HANDOFF_DIR) SDC=constraints/$(HANDOFF_LEVEL)/flow.sdc \
	  $(SESSION) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/views.tcl > $(HANDOFF_LOGS)/views_$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOGS)/views_$(1).log; exit 1; }
endef

$(BASE).lef $(BASE)_$(FIRST_CORNER).lib &: flow/views.tcl $(SESSION_INPUTS)
	$(call write_views,$(FIRST_CORNER))

$(BASE)_%.lib: flow/views.tcl $(SESSION_INPUTS)
	$(call write_views,$*)

# Parasitics
$(BASE)_$(FIRST_CORNER).spef: $(FINAL)/6_final_$(FIRST_CORNER).spef
	@mkdir -p $(@D)
	cp -L $< $@

# ASAP7 has one set of extraction rules, so flow/final.tcl links every
# corner to one file. A corner that shares the first corner's file gets a
# hard link to its copy, which a copy of the folder turns into a file.
$(BASE)_%.spef: $(FINAL)/6_final_%.spef $(BASE)_$(FIRST_CORNER).spef
	if [ $< -ef $(FINAL)/6_final_$(FIRST_CORNER).spef ]; then ln -f $(word 2,$^) $@; else cp -L $< $@; fi

# Constraints of each mode, written out flat, so that they need neither
# this repository nor the sign-off command's procedures (/opt/signoff/sdc.tcl)
$(BASE)_%.sdc: constraints/$(HANDOFF_LEVEL)/%.sdc flow/handoff_sdc.tcl $(SESSION_INPUTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff $(HANDOFF_LEVEL): $* constraints"
	@SDC=$< HANDOFF_SDC=$@ $(SESSION) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

# Timing from the hand-off alone. A warning, such as a constraint that
# matches nothing in the netlist, fails the check. Slack and the clock
# latency at the port budgets' reference registers are only reported.
CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/check_$(mode)_$(corner).log))
BLOCK_HANDOFF := $(foreach block,$(BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(block)/$(block)_$(corner).lib))

handoff-check-level: $(CHECKS)
	@grep -h ' setup ' $^ | tee $(HANDOFF_LOGS)/check.txt
	@grep -h ' latency ' $^ | tee $(HANDOFF_LOGS)/latency.txt

$(HANDOFF_LOGS)/check_%.log: flow/handoff_check.tcl $(HANDOFF_FILES) $(BLOCK_HANDOFF)
	@mkdir -p $(@D)
	@HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_ROOT=$(HANDOFF_ROOT) BLOCKS="$(BLOCKS)" FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $< > $@.partial 2>&1 || { tail -n 30 $@.partial; exit 1; }
	@! grep -E '^(Warning|Error)' $@.partial || { echo "handoff check $*: warnings above"; exit 1; }
	@mv $@.partial $@

endif
