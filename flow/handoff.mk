# Hand-off views of both levels for chip integration

HANDOFF := $(BUILD)/handoff
RUN ?= $(shell git rev-parse --short HEAD)
COMMIT := $(shell git rev-parse HEAD)
HANDOFF_CORNERS := ss tt ff

# Manifest entries: file, level, view, corner and mode
HANDOFF_ENTRIES := $(foreach level,$(LEVELS), \
  $(level).gds:$(level):gds:-:- \
  $(level).lef:$(level):lef:-:- \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib:$(level):liberty:$(corner):func) \
  $(level).v:$(level):verilog:-:- \
  $(level).spef:$(level):spef:-:- \
  $(level).sdc:$(level):sdc:-:func \
  $(level)_shift.sdc:$(level):sdc:-:shift)
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(firstword $(subst :, ,$(entry))))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.tsv

# Layout, netlist, parasitics and constraints of each level
define handoff_rules
$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	install -m 644 $$< $$@

$(HANDOFF)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	install -m 644 $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1).spef: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	install -m 644 $(BUILD)/$(1)/final.spef $$@

$(BUILD)/$(1)/stamps/handoff_sdc_func.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/handoff_sdc.tcl \
  $(SIGNOFF_SDC) $(SDC_$(1))
$(BUILD)/$(1)/stamps/handoff_sdc_shift.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/handoff_sdc.tcl \
  $(SIGNOFF_SDC) $(SHIFT_SDC_$(1))

$(HANDOFF)/$(1).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/stamps/handoff_sdc_func.sha
	$$(call handoff_sdc,$(1),$(SDC_$(1)),func)

$(HANDOFF)/$(1)_shift.sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/stamps/handoff_sdc_shift.sha
	$$(call handoff_sdc,$(1),$(SHIFT_SDC_$(1)),shift)
endef

# Constraints of one level and mode, with every port delay resolved to its
# reference pin, so that they stand without the sign-off tool's script. The
# three corners are loaded, as in the flow, since the reference is the
# register nearest the mean arrival at every corner.
SIGNOFF_SDC := /opt/signoff/sdc.tcl

define handoff_sdc
	@mkdir -p $(@D) $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/$(1) CORNERS="$(HANDOFF_CORNERS)" \
	SDC_FILE=$(PROJECT_DIR)/$(2) HANDOFF_SDC=$(PROJECT_DIR)/$@ \
	  /usr/bin/time -f "ELAPSED handoff_sdc $(3) %e s, %M kB" \
	  $(OPENROAD) $(PROJECT_DIR)/flow/scripts/handoff_sdc.tcl 2>&1 | tee $(BUILD)/$(1)/logs/handoff_sdc_$(3).log
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Partition views, as written from its routed database
# The fast view's latency file is written last. A view newer than it was
# written over by the placement abstract and is refused.
define routed_partition_view
	@mkdir -p $(@D)
	@if [ $(1) -nt $(ABSTRACT)/spray_core_ff_latency.txt ]; then \
	  echo "$(1) is newer than the routed views; run make views-spray_core"; exit 1; fi
	install -m 644 $(1) $@
endef

$(HANDOFF)/spray_core.lef: $(ABSTRACT)/spray_core_ff_latency.txt
	$(call routed_partition_view,$(ABSTRACT)/spray_core.lef)

$(HANDOFF)/spray_core_%.lib: $(ABSTRACT)/spray_core_ff_latency.txt
	$(call routed_partition_view,$(ABSTRACT)/spray_core_$*.lib)

# Top views, one session a corner
# The top is timed on the partition's routed views.
$(BUILD)/hiiumaa/stamps/handoff.sha: STAMP_INPUTS = $(call VIEWS,hiiumaa) flow/scripts/handoff_views.tcl $(SDC_hiiumaa)
HANDOFF_TOP_INPUTS := $(BUILD)/hiiumaa/final.odb $(ABSTRACT)/spray_core_ff_latency.txt $(BUILD)/hiiumaa/stamps/handoff.sha

$(HANDOFF)/hiiumaa.lef: export HANDOFF_DIR = $(PROJECT_DIR)/$(HANDOFF)
$(HANDOFF)/hiiumaa_%.lib: export HANDOFF_DIR = $(PROJECT_DIR)/$(HANDOFF)

$(HANDOFF)/hiiumaa.sdc $(HANDOFF)/hiiumaa_shift.sdc: $(ABSTRACT)/spray_core_ff_latency.txt

$(HANDOFF)/hiiumaa.lef $(HANDOFF)/hiiumaa_ss.lib &: $(HANDOFF_TOP_INPUTS)
	$(call openroad_stage,hiiumaa,handoff_views,ss,handoff_views_ss)

$(HANDOFF)/hiiumaa_%.lib: $(HANDOFF_TOP_INPUTS)
	$(call openroad_stage,hiiumaa,handoff_views,$*,handoff_views_$*)

# Manifest
# It is written on every run, so that it names the current run and commit.
$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) FORCE
	@test -n "$(COMMIT)" -a -n "$(RUN)" || { echo "no commit or run name for the manifest"; exit 1; }
	@{ printf 'file\tlevel\tview\tcorner\tmode\trun\tcommit\tsha256\n'; \
	  for entry in $(HANDOFF_ENTRIES); do \
	    IFS=: read -r file level view corner mode <<< "$$entry"; \
	    sum=$$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1); \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$file $$level $$view $$corner $$mode '$(RUN)' $(COMMIT) $$sum; \
	  done; } > $@.new
	@mv $@.new $@
	@echo "Hand-off of run $(RUN) (commit $(COMMIT)) in $(HANDOFF)"

# Read-back check of the hand-off views
# It reads the folder as it stands and never builds it. The negative runs
# each break one view of the top and must fail on it: a pin removed from the
# LEF, a partition pin renamed in the SDC, and the port delay on a worst
# path moved by 5 ps.
VIEWS_CHECK_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF) \
  OUT_DIR=$(BUILD)/check-views

.PHONY: check-views check-views-negative check-views-negative-lef check-views-negative-sdc-name \
  check-views-negative-sdc-delay
check-views:
	$(VIEWS_CHECK_ENV) bash tests/views/check_views.sh

check-views-negative:
	$(MAKE) -k check-views-negative-lef check-views-negative-sdc-name check-views-negative-sdc-delay

check-views-negative-lef:
	$(call expect_failure,$(VIEWS_CHECK_ENV) bash tests/views/check_views.sh --broken,^FAIL check-views hiiumaa interface: ll_valid of the interface specification has no pin)

check-views-negative-sdc-name:
	$(call expect_failure,$(VIEWS_CHECK_ENV) VIEWS_BREAK=sdc-name bash tests/views/check_views.sh --broken,^FAIL check-views hiiumaa alone func: .* names an object that the netlist lacks: .*u_spray/chk_data.221.*not found)

check-views-negative-sdc-delay:
	$(call expect_failure,$(VIEWS_CHECK_ENV) VIEWS_BREAK=sdc-delay bash tests/views/check_views.sh --broken,^FAIL check-views hiiumaa timing func (ss|ff) (setup|hold): hand-off SDC .* ps apart \(limit 1 ps\))
