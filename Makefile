# Hiiumaa-ASE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR FLOW_HOME
export TMPDIR := /tmp

# Threads
# Every stage runs on one thread, with OpenMP held to one as well, and only
# detailed routing sets four for itself. On more threads a result can follow
# the order in which the threads get a CPU: global placement gave another
# partition on a busy machine, and two clock tree stages from one database
# mirrored 10,631 and 10,632 cells in their last legalization.
OPENROAD := openroad -no_init -exit -threads 1
export OMP_NUM_THREADS := 1

# Stages that write the design run in a fixed environment (flow/tool.sh).
FLOW_OPENROAD := $(PROJECT_DIR)/flow/tool.sh openroad -no_init -exit -threads 1

LEVELS := spray_core hiiumaa
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: all
all: place-spray_core place-hiiumaa

# Settings by level
# Flops in these modules stay out of the scan chains.
export SYNCHRONIZER_MODULES := bit_sync reset_sync
PLACE_DENSITY_spray_core := 0.72
PLACE_DENSITY_hiiumaa := 0.62
SDC_spray_core ?= constraints/spray_core.sdc
SDC_hiiumaa ?= constraints/hiiumaa.sdc
SHIFT_SDC_spray_core ?= constraints/spray_core_shift.sdc
SHIFT_SDC_hiiumaa ?= constraints/hiiumaa_shift.sdc

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes. The build
# folder outlives checkouts, whose files all carry new times, so stages
# depend on stamps and not on the sources themselves.
.PHONY: FORCE
FORCE:

$(BUILD)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); $(if $(STAMP_SETTINGS),echo "$(STAMP_SETTINGS)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis by ORFS
# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

define synthesize
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	RTL_FILES="$(addprefix $(PROJECT_DIR)/,$(RTL_FILES))" \
	SYNTH_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1)/orfs \
	  NUM_CORES=4 DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth_stat.txt
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/1_synth.v
endef

# OpenROAD stages
# $(1) is the level, $(2) the stage script, $(3) the corners it loads,
# $(4) the log's name if not the script's and $(5) the tool if not $(FLOW_OPENROAD).
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/$(1) CORNERS="$(3)" \
	SDC_FILE=$(PROJECT_DIR)/$(SDC_$(1)) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) \
	  $(or $(5),$(FLOW_OPENROAD)) $(PROJECT_DIR)/flow/scripts/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(or $(4),$(2)).log
endef

VIEWS = flow/tool.sh flow/scripts/libraries.tcl flow/$(1)/views.tcl

define level_rules
$(BUILD)/$(1)/stamps/synth.sha: STAMP_INPUTS = $(RTL_FILES) flow/$(1)/config.mk flow/scripts/synth.tcl
$(BUILD)/$(1)/stamps/floorplan.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/floorplan.tcl \
  flow/scripts/pins.tcl flow/$(1)/floorplan.tcl
$(BUILD)/$(1)/stamps/scan.sha: STAMP_INPUTS = flow/scripts/scan_swap.tcl flow/scripts/synchronizers.tcl
$(BUILD)/$(1)/stamps/pdn.sha: STAMP_INPUTS = flow/scripts/pdn.tcl flow/$(1)/pdn.tcl flow/scripts/supply_pins.tcl
$(BUILD)/$(1)/stamps/global_place.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/global_place.tcl \
  flow/scripts/constraints.tcl flow/scripts/supply_pins.tcl $(SDC_$(1))
$(BUILD)/$(1)/stamps/global_place.sha: STAMP_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY_$(1)) TOOL="$(OPENROAD)"
$(BUILD)/$(1)/stamps/place.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/place.tcl \
  flow/scripts/constraints.tcl flow/scripts/supply_pins.tcl $(SDC_$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	$$(call synthesize,$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/stamps/floorplan.sha
	$$(call openroad_stage,$(1),floorplan,ss)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/stamps/scan.sha
	$$(call openroad_stage,$(1),scan_swap,ss)

$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/stamps/pdn.sha
	$$(call openroad_stage,$(1),pdn,ss)

$(BUILD)/$(1)/5_1_global_place.odb: $(BUILD)/$(1)/4_pdn.odb $(BUILD)/$(1)/stamps/global_place.sha
	$$(call openroad_stage,$(1),global_place,ss)

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_1_global_place.odb $(BUILD)/$(1)/stamps/place.sha
	$$(call openroad_stage,$(1),place,ss)

.PHONY: synth-$(1) floorplan-$(1) global_place-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
global_place-$(1): $(BUILD)/$(1)/5_1_global_place.odb
place-$(1): $(BUILD)/$(1)/5_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstract
# Views of the placed partition, for the top's early sign-off before the
# partition is routed. The routed views (flow/route.mk) go to the same
# folder, and once they stand, these are never written over them.
ABSTRACT := $(BUILD)/spray_core/abstract
ROUTED_VIEWS := $(ABSTRACT)/spray_core_ff_latency.txt
$(BUILD)/spray_core/stamps/abstract.sha: STAMP_INPUTS = $(call VIEWS,spray_core) flow/scripts/abstract.tcl

define placed_view
	@mkdir -p $(BUILD)/spray_core/logs
	if [ -e $(ROUTED_VIEWS) ]; then \
	  echo "Routed partition views stand in $(ABSTRACT); placement view $(1) not written"; \
	else LEVEL=spray_core BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/spray_core CORNERS="$(1)" \
	  $(FLOW_OPENROAD) $(PROJECT_DIR)/flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/spray_core/logs/abstract_$(1).log; fi
endef

$(ABSTRACT)/spray_core.lef $(ABSTRACT)/spray_core_ss.lib &: $(BUILD)/spray_core/5_place.odb \
    $(BUILD)/spray_core/stamps/abstract.sha
	$(call placed_view,ss)

$(ABSTRACT)/spray_core_%.lib: $(BUILD)/spray_core/5_place.odb $(BUILD)/spray_core/stamps/abstract.sha
	$(call placed_view,$*)

.PHONY: abstract-spray_core
abstract-spray_core: $(ABSTRACT)/spray_core.lef $(foreach corner,ss tt ff,$(ABSTRACT)/spray_core_$(corner).lib)

# The top's stamps hash the partition's views, so a view written again with
# the same content costs the top nothing.
TOP_STAMPS := $(BUILD)/hiiumaa/stamps
$(TOP_STAMPS)/floorplan.sha: $(ABSTRACT)/spray_core.lef
$(TOP_STAMPS)/floorplan.sha: STAMP_INPUTS += $(ABSTRACT)/spray_core.lef
$(TOP_STAMPS)/global_place.sha $(TOP_STAMPS)/place.sha: $(ABSTRACT)/spray_core_ss.lib
$(TOP_STAMPS)/global_place.sha $(TOP_STAMPS)/place.sha: STAMP_INPUTS += $(ABSTRACT)/spray_core_ss.lib

# Floorplan and scan check
# The check reads the stitched database, which holds the chains. The top
# counts utilization flat and its chains through the partition's segments,
# so it reads the stitched partition too. The negative run cuts a chain and
# must fail on it.
FLOORPLAN_CHECK = LEVEL=$(1) BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/$(1) ODB_FILE=$(PROJECT_DIR)/$(BUILD)/$(1)/5_stitch.odb \
  PARTITION_ODB=$(PROJECT_DIR)/$(BUILD)/spray_core/5_stitch.odb \
  $(OPENROAD) $(PROJECT_DIR)/tests/floorplan/check_floorplan.tcl

.PHONY: check-floorplan-% check-floorplan-negative-%
check-floorplan-%: $(BUILD)/%/5_stitch.odb $(BUILD)/spray_core/5_stitch.odb
	$(call FLOORPLAN_CHECK,$*)

check-floorplan-negative-%: $(BUILD)/%/5_stitch.odb $(BUILD)/spray_core/5_stitch.odb
	@if CHAIN_BREAK=1 $(call FLOORPLAN_CHECK,$*) > $(BUILD)/$*/logs/floorplan_negative.log 2>&1; then \
	  cat $(BUILD)/$*/logs/floorplan_negative.log; echo "FAIL $@: the check passed with chain 3 cut"; exit 1; fi
	@grep -E '^(Chain 3|FAIL)' $(BUILD)/$*/logs/floorplan_negative.log
	@if grep -qE '^FAIL chains: .*chain 3: open after' $(BUILD)/$*/logs/floorplan_negative.log && \
	  [ $$(grep -c '^FAIL' $(BUILD)/$*/logs/floorplan_negative.log) -eq 1 ]; then \
	  echo "PASS $@: the check failed on chain 3 alone"; \
	else echo "FAIL $@: the check failed, but not on chain 3 alone"; exit 1; fi

# Layout pictures
$(BUILD)/%/layout.png: $(BUILD)/%/5_place.odb flow/scripts/image.tcl
	ODB_FILE=$(PROJECT_DIR)/$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(PROJECT_DIR)/flow/scripts/image.tcl

# Continuous integration
# Synthesis, placement and scan stitching of the partition, with the checks
# that stop a landing: untimed endpoints and constraints that match nothing
# (global placement), open supplies (power grid), and the floorplan and scan
# check with its negative run.
.PHONY: ci-flow
ci-flow: check-floorplan-spray_core check-floorplan-negative-spray_core

# Scan chains, clock tree, routing and the final views
-include flow/scan.mk
-include flow/route.mk
-include flow/handoff.mk

# Landing checks: sign-off of the sources, the partition's flow, early
# sign-off of both levels and our own checks
.PHONY: ci
ci:
	bash tests/ci.sh

# Full sign-off
# Both levels to GDS and the partition's routed views, then the sign-off
# command at the partition and at the top, which needs the partition's run,
# our own target checks, the scan shift simulation and floorplan check of
# both levels, the four-state check, the formal proofs, the register port
# bench, the cell counts by class, and the hand-off views with their
# read-back check. Every step runs, and the target fails if any did.
# SIGNOFF_FLAGS passes --release or --record to the sign-off runs.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) gds-hiiumaa views-spray_core
	status=0; \
	signoff run signoff/spray_core.toml $(SIGNOFF_FLAGS) -j 6 --out $(BUILD)/signoff/spray_core || status=1; \
	signoff run signoff/hiiumaa.toml $(SIGNOFF_FLAGS) -j 6 --out $(BUILD)/signoff/hiiumaa || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) -k check-scan-spray_core check-scan-hiiumaa check-floorplan-spray_core check-floorplan-hiiumaa \
	  fourstate formal reg-port-bench cell-classes || status=1; \
	$(MAKE) handoff && $(MAKE) check-views || status=1; \
	exit $$status

# Target checks that the sign-off command does not make
-include tests/targets/targets.mk

# Four-state reset check
# The negative run leaves the reset epoch unknown, as it is at power-up, and
# must fail.
.PHONY: fourstate fourstate-negative
fourstate:
	bash tests/fourstate/run.sh --seed 5

fourstate-negative:
	bash tests/fourstate/run.sh --seed 5 --expect-fail-without-epoch

# Register port bench
# The bench of the register port's acknowledgment timing runs in sign-off's
# coverage and mutant checks. The negative run gives the register block a
# core-restart edge that is a level, and must fail.
.PHONY: reg-port-bench reg-port-bench-negative
reg-port-bench:
	bash tests/bench/run.sh

reg-port-bench-negative:
	bash tests/bench/run.sh --expect-fail-on-restart-level

# Formal proofs of the context store's queues
-include tests/formal/formal.mk

# Protocol models (outside continuous integration)
-include model/protocol/Makefile.inc

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*
