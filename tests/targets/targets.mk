# Targets that the sign-off command does not measure

# Final views read by the checks, which never build them
TARGET_TOP_NETLIST ?= $(BUILD)/hiiumaa/final.v
TARGET_PARTITION_NETLIST ?= $(BUILD)/spray_core/final.v
TARGET_TOP_SPEF ?= $(BUILD)/hiiumaa/final.spef
TARGET_PARTITION_SPEF ?= $(BUILD)/spray_core/final.spef
TARGET_TOP_ODB ?= $(BUILD)/hiiumaa/final.odb
TARGET_PARTITION_ODB ?= $(BUILD)/spray_core/final.odb
TARGET_SDC_DIR ?= constraints
TARGETS_BUILD := $(BUILD)/targets

SLVT_LIMIT_PCT ?= 32
UTILIZATION_MIN_PCT ?= 45
UTILIZATION_MAX_PCT ?= 60
IDLE_LIMIT_PCT ?= 15
CLOCK_SLEW_LIMIT_TT_PS ?= 60

TARGET_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(TARGET_TOP_NETLIST) PARTITION_NETLIST=$(TARGET_PARTITION_NETLIST) \
  TOP_SPEF=$(TARGET_TOP_SPEF) PARTITION_SPEF=$(TARGET_PARTITION_SPEF) SDC_DIR=$(TARGET_SDC_DIR)

# Every check runs, and the target fails if any did.
.PHONY: check-targets check-targets-negative
check-targets:
	$(MAKE) -k slvt-share flat-utilization idle-power clock-slew flat-timing forwarded-clock pll-layout

check-targets-negative:
	$(MAKE) -k slvt-share-negative flat-utilization-negative idle-power-negative clock-slew-negative \
	  flat-timing-negative forwarded-clock-negative pll-layout-negative cell-classes-negative \
	  check-slack-negative

# Negative runs
# A negative run passes only when its check fails on the broken input for
# the reason given by $(2), a pattern of the check's FAIL line.
define expect_failure
	@mkdir -p $(TARGETS_BUILD)/negative
	@if $(1) > $(TARGETS_BUILD)/negative/$@.log 2>&1; then \
	  cat $(TARGETS_BUILD)/negative/$@.log; \
	  echo "FAIL $@: the check passed on the broken input"; exit 1; fi
	@cat $(TARGETS_BUILD)/negative/$@.log
	@if grep -qE '$(2)' $(TARGETS_BUILD)/negative/$@.log; then \
	  echo "PASS $@: the check failed on the broken input"; \
	else echo "FAIL $@: the check failed, but not for the expected reason"; exit 1; fi
endef

# SLVT share of cells
SLVT_NETLISTS = $(TARGET_TOP_NETLIST) $(TARGET_PARTITION_NETLIST)

.PHONY: slvt-share slvt-share-negative
slvt-share:
	NETLISTS="$(SLVT_NETLISTS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) tclsh tests/targets/slvt_share.tcl

# The broken partition has every RVT and LVT cell swapped for its SLVT twin.
slvt-share-negative:
	@mkdir -p $(TARGETS_BUILD)/slvt-share
	perl -pe 's/^(\s*(?!FILLER|DECAP|TAPCELL)\w+)_ASAP7_75t_(R|L)(\s)/$${1}_ASAP7_75t_SL$${3}/' \
	  $(TARGET_PARTITION_NETLIST) > $(TARGETS_BUILD)/slvt-share/spray_core_slvt.v
	$(call expect_failure,NETLISTS="$(TARGET_TOP_NETLIST) $(TARGETS_BUILD)/slvt-share/spray_core_slvt.v" \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) tclsh tests/targets/slvt_share.tcl,^FAIL slvt-share: [0-9.]+% SLVT)

# Flat utilization
.PHONY: flat-utilization flat-utilization-negative
flat-utilization:
	TOP_ODB=$(TARGET_TOP_ODB) PARTITION_ODB=$(TARGET_PARTITION_ODB) UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT) \
	UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) $(OPENROAD) tests/targets/flat_utilization.tcl

# The broken partition database is cut off after its first megabyte.
flat-utilization-negative:
	@mkdir -p $(TARGETS_BUILD)/flat-utilization
	head -c 1000000 $(TARGET_PARTITION_ODB) > $(TARGETS_BUILD)/flat-utilization/spray_core_cut.odb
	$(call expect_failure,TOP_ODB=$(TARGET_TOP_ODB) PARTITION_ODB=$(TARGETS_BUILD)/flat-utilization/spray_core_cut.odb \
	  UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  $(OPENROAD) tests/targets/flat_utilization.tcl,^FAIL flat-utilization: cannot read)

# Idle against full-load power
.PHONY: idle-power idle-power-negative
idle-power:
	$(TARGET_ENV) SDC=$(TARGET_SDC_DIR)/hiiumaa.sdc IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) OUT_DIR=$(TARGETS_BUILD)/idle-power \
	  bash tests/targets/idle_power.sh

idle-power-negative:
	$(call expect_failure,$(TARGET_ENV) SDC=$(TARGET_SDC_DIR)/hiiumaa.sdc IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
	  OUT_DIR=$(TARGETS_BUILD)/idle-power bash tests/targets/idle_power.sh --broken,^FAIL idle-power \(idle window under load\))

# Clock-tree slew
.PHONY: clock-slew clock-slew-negative
clock-slew:
	$(TARGET_ENV) CLOCK_SLEW_LIMIT_TT_PS=$(CLOCK_SLEW_LIMIT_TT_PS) OUT_DIR=$(TARGETS_BUILD)/clock-slew \
	  bash tests/targets/clock_slew.sh

clock-slew-negative:
	$(call expect_failure,$(TARGET_ENV) CLOCK_SLEW_LIMIT_TT_PS=$(CLOCK_SLEW_LIMIT_TT_PS) \
	  OUT_DIR=$(TARGETS_BUILD)/clock-slew bash tests/targets/clock_slew.sh --broken,^FAIL clock-slew spray_core func tt: worst)

# Flat timing
.PHONY: flat-timing flat-timing-negative
flat-timing:
	$(TARGET_ENV) OUT_DIR=$(TARGETS_BUILD)/flat-timing bash tests/targets/flat_timing.sh

flat-timing-negative:
	$(call expect_failure,$(TARGET_ENV) OUT_DIR=$(TARGETS_BUILD)/flat-timing bash tests/targets/flat_timing.sh --broken,^FAIL flat-timing func ss setup: worst slack)

# Forwarded clock phase
include tests/targets/forwarded_clock.mk

# PLL surroundings in the final top layout
# Each negative run changes one thing in memory and must fail on its own
# line: a logic cell 3 um from the PLL, an M4 wire across it, a VDD shape on
# a VDDPLL strap, and the PLL 10 um east of the centre line.
PLL_LAYOUT = $(OPENROAD) tests/views/check_pll_layout.tcl
PLL_LAYOUT_BREAKS := keepout crossing supply centre
pll_layout_reason_keepout := ^FAIL pll-layout keepout-logic: .* 3\.000 um
pll_layout_reason_crossing := ^FAIL pll-layout crossing: .*elsewhere: M4 1
pll_layout_reason_supply := ^FAIL pll-layout supply-apart: [1-9]
pll_layout_reason_centre := ^FAIL pll-layout centre:

.PHONY: pll-layout pll-layout-negative $(addprefix pll-layout-negative-,$(PLL_LAYOUT_BREAKS))
pll-layout:
	ODB_FILE=$(TARGET_TOP_ODB) $(PLL_LAYOUT)

pll-layout-negative: $(addprefix pll-layout-negative-,$(PLL_LAYOUT_BREAKS))

$(addprefix pll-layout-negative-,$(PLL_LAYOUT_BREAKS)): pll-layout-negative-%:
	$(call expect_failure,ODB_FILE=$(TARGET_TOP_ODB) PLL_LAYOUT_BREAK=$* $(PLL_LAYOUT),$(pll_layout_reason_$*))

# Standard cells by class
# Both levels at placement and after routing, for the run records.
CELL_CLASS_ODBS ?= $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb $(BUILD)/$(level)/final.odb)

.PHONY: cell-classes cell-classes-negative
cell-classes:
	@mkdir -p $(TARGETS_BUILD)/cell-classes
	for odb in $(CELL_CLASS_ODBS); do \
	  ODB_FILE=$$odb $(OPENROAD) tests/targets/cell_classes.tcl || exit 1; \
	done 2>&1 | tee $(TARGETS_BUILD)/cell-classes/cell_classes.log

# The broken database is a text file.
cell-classes-negative:
	@mkdir -p $(TARGETS_BUILD)/cell-classes
	echo "not a database" > $(TARGETS_BUILD)/cell-classes/broken.odb
	$(call expect_failure,ODB_FILE=$(TARGETS_BUILD)/cell-classes/broken.odb $(OPENROAD) tests/targets/cell_classes.tcl,^FAIL cell-classes: cannot read)
