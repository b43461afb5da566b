# Clock tree, routing, final database and GDS of each level, and the
# partition's views from its routed database

# The clock tree starts from the placed database with its scan chains.
PLACED_ODB ?= 5_stitch.odb

# Setup is repaired at the slow corner, hold at both.
REPAIR_CORNERS := ss ff

# Both levels go from detailed routing through the routed ECO stage
# (eco.tcl) to the final stage. At the top it split the scan-enable net that
# routing left at 353 ps in route-5. A clean build of the partition without
# it missed hold by 1.5 ps at FF on a scan input.
ROUTED_ODB_spray_core := 7_3_eco.odb
ROUTED_ODB_hiiumaa := 7_3_eco.odb

# Sites kept free beside each cell when repair cells are legalized. The top
# takes several thousand hold buffers and legalizes them without padding.
PLACE_PADDING_spray_core := 1
PLACE_PADDING_hiiumaa := 0

# Clock steps: strong drivers behind clock gates, muxes and clock ports at
# both levels, and short leaves at the top (clock_drive.tcl); the register
# clock balanced to the core clock in shift at the top (shift_balance.tcl).
# The partition's register clock pins met the slew limit without leaf
# splits; its first buffers behind two clock gates did not (route-3).
CLOCK_DRIVE_spray_core := 1
CLOCK_DRIVE_hiiumaa := 1
CLOCK_LEAVES_spray_core := 0
CLOCK_LEAVES_hiiumaa := 1
SHIFT_BALANCE_spray_core := 0
SHIFT_BALANCE_hiiumaa := 1

# Port registers moved on the tree until each lies within the port skew
# limit of its clock's mean (port_balance.tcl), at both levels: route-3 left
# three over it at the top, and with clock drive buffers behind its gates
# the partition had 45 of 625 over (tagger queue registers 67 ps early).
PORT_BALANCE_spray_core := 1
PORT_BALANCE_hiiumaa := 1

# Hold repair in shift mode, a stage of its own after the clock tree
# (shift_hold.tcl), at the top, where the register and core clocks reach
# scan hops through two muxes. The partition has one clock and met hold in
# shift without. CTS_ODB is the database that global routing starts from.
# At a 20 ps margin, 7,435 endpoints (nearly every scan hop) took part in
# the repair of the route-3 tree; at 5 ps, 433, mended by 304 buffers. At
# 8 ps the first clean build missed shift hold at FF by 2.6 ps after
# routing (flat timing); on its tree 8, 12 and 15 ps took 932, 2,442 and
# 4,269 buffers.
CTS_ODB_spray_core := 6_cts.odb
CTS_ODB_hiiumaa := 6_2_shift.odb
SHIFT_HOLD_MARGIN := 12

# Hold margin of the repair at global route, in ps. At the top, route-2 kept
# 24 memory inputs 17 ps short at the fast corner after a 10 ps margin. A
# 25 ps margin there took 8,496 endpoints into repair, which had not ended
# its first pass after 25 minutes.
HOLD_MARGIN_spray_core := 10
HOLD_MARGIN_hiiumaa := 15
# Hold repair rounds at global route; a round after the first repairs what
# legalizing the first round's buffers undid (groute.tcl).
HOLD_ROUNDS_spray_core := 1
HOLD_ROUNDS_hiiumaa := 2

KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

define route_rules
$(BUILD)/$(1)/stamps/cts.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/cts.tcl flow/scripts/partition_nets.tcl \
  flow/scripts/constraints.tcl flow/scripts/stage_report.tcl $(SDC_$(1)) \
  $(if $(filter 1,$(CLOCK_DRIVE_$(1)) $(CLOCK_LEAVES_$(1))),flow/scripts/clock_drive.tcl) \
  $(if $(filter 1,$(SHIFT_BALANCE_$(1))),flow/scripts/shift_balance.tcl) \
  $(if $(filter 1,$(PORT_BALANCE_$(1))),flow/scripts/port_balance.tcl)
$(BUILD)/$(1)/stamps/cts.sha: STAMP_SETTINGS = CLOCK_DRIVE=$(CLOCK_DRIVE_$(1)) CLOCK_LEAVES=$(CLOCK_LEAVES_$(1)) \
  SHIFT_BALANCE=$(SHIFT_BALANCE_$(1)) PORT_BALANCE=$(PORT_BALANCE_$(1))
$(BUILD)/$(1)/stamps/groute.sha: STAMP_SETTINGS = HOLD_MARGIN=$(HOLD_MARGIN_$(1)) HOLD_ROUNDS=$(HOLD_ROUNDS_$(1))
$(BUILD)/$(1)/stamps/groute.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/groute.tcl flow/scripts/partition_nets.tcl \
  flow/scripts/constraints.tcl flow/scripts/stage_report.tcl $(SDC_$(1))
$(BUILD)/$(1)/stamps/route.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/route.tcl
$(BUILD)/$(1)/stamps/final.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/final.tcl flow/scripts/final_swaps.tcl flow/scripts/gds_dates.py flow/scripts/slack_check.tcl \
  flow/scripts/constraints.tcl flow/scripts/stage_report.tcl $(SDC_$(1))

$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/$(PLACED_ODB) $(BUILD)/$(1)/stamps/cts.sha
	$$(call route_stage,$(1),cts)

$(BUILD)/$(1)/7_1_groute.odb: $(BUILD)/$(1)/$(CTS_ODB_$(1)) $(BUILD)/$(1)/stamps/groute.sha
	$$(call route_stage,$(1),groute)

$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/7_1_groute.odb $(BUILD)/$(1)/stamps/route.sha
	$$(call route_stage,$(1),route)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def &: $(BUILD)/$(1)/$(ROUTED_ODB_$(1)) $(BUILD)/$(1)/stamps/final.sha
	$$(call route_stage,$(1),final)
	BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/$(1) $(FLOW_OPENROAD) $(PROJECT_DIR)/flow/scripts/final_swaps.tcl 2>&1 | \
	  tee $(BUILD)/$(1)/logs/final_swaps.log

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/stamps/final.sha
	$$(call stream,$(1))

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/scripts/image.tcl
	ODB_FILE=$(PROJECT_DIR)/$$< IMAGE_FILE=$(PROJECT_DIR)/$$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(PROJECT_DIR)/flow/scripts/image.tcl

.PHONY: cts-$(1) groute-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/6_cts.odb
groute-$(1): $(BUILD)/$(1)/7_1_groute.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
endef

define route_stage
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/$(1) CORNERS="$(REPAIR_CORNERS)" \
	SDC_FILE=$(PROJECT_DIR)/$(SDC_$(1)) PLACED_ODB=$(PLACED_ODB) PLACE_PADDING=$(PLACE_PADDING_$(1)) \
	ROUTED_ODB=$(ROUTED_ODB_$(1)) CLOCK_DRIVE=$(CLOCK_DRIVE_$(1)) CLOCK_LEAVES=$(CLOCK_LEAVES_$(1)) SHIFT_BALANCE=$(SHIFT_BALANCE_$(1)) \
	PORT_BALANCE=$(PORT_BALANCE_$(1)) CTS_ODB=$(CTS_ODB_$(1)) SHIFT_SDC_FILE=$(PROJECT_DIR)/$(SHIFT_SDC_$(1)) \
	SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	HOLD_MARGIN=$(HOLD_MARGIN_$(1)) HOLD_ROUNDS=$(HOLD_ROUNDS_$(1)) \
	  /usr/bin/time -f "ELAPSED $(2) %e s, %M kB" \
	  $(FLOW_OPENROAD) $(PROJECT_DIR)/flow/scripts/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# GDS
# KLayout streams the DEF with LEF paths counted from the DEF's folder, or the
# vias are lost, and merges the kit's cell layouts. The memories ship no
# layout and the PLL is a black box, so their cells stay empty.
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/$(1)/klayout.lyt --lef-files $(GDS_LEFS_$(1)) --reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fake.*|pll800' /usr/bin/time -f "ELAPSED gds %e s, %M kB" \
	klayout -zz -rd design_name=$(1) -rd in_def=$(PROJECT_DIR)/$(BUILD)/$(1)/final.def \
	  -rd in_files="$(GDS_FILES_$(1))" -rd seal_file="" -rd out_file=$(PROJECT_DIR)/$(BUILD)/$(1)/final.gds \
	  -rd tech_file=$(PROJECT_DIR)/$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
	python3 flow/scripts/gds_dates.py $(BUILD)/$(1)/final.gds 2>&1 | tee -a $(BUILD)/$(1)/logs/gds.log
endef

KIT_GDS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
GDS_FILES_spray_core := $(KIT_GDS)
GDS_LEFS_spray_core := $(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_FILES_hiiumaa := $(KIT_GDS) $(PROJECT_DIR)/$(BUILD)/spray_core/final.gds
GDS_LEFS_hiiumaa := $(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(PROJECT_DIR)/macros/pll800/pll800.lef \
  $(PROJECT_DIR)/$(ABSTRACT)/spray_core.lef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Shift-mode hold stage of the top
$(BUILD)/hiiumaa/stamps/shift_hold.sha: STAMP_INPUTS = $(call VIEWS,hiiumaa) flow/scripts/shift_hold.tcl \
  flow/scripts/stage_report.tcl flow/scripts/clock_drive.tcl flow/scripts/clock_feed.tcl $(SHIFT_SDC_hiiumaa)
$(BUILD)/hiiumaa/stamps/shift_hold.sha: STAMP_SETTINGS = SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN)
$(BUILD)/hiiumaa/6_2_shift.odb: $(BUILD)/hiiumaa/6_cts.odb $(BUILD)/hiiumaa/stamps/shift_hold.sha
	$(call route_stage,hiiumaa,shift_hold)

$(BUILD)/hiiumaa/final.gds: $(BUILD)/spray_core/final.gds

# Partition views from the routed database
# One session a corner, so that each view keeps its own corner's delays.
$(BUILD)/spray_core/stamps/abstract_routed.sha: STAMP_INPUTS = $(call VIEWS,spray_core) \
  flow/scripts/abstract_routed.tcl

define routed_view
	@mkdir -p $(BUILD)/spray_core/logs
	LEVEL=spray_core BUILD_DIR=$(PROJECT_DIR)/$(BUILD)/spray_core CORNERS=$(1) \
	  $(FLOW_OPENROAD) $(PROJECT_DIR)/flow/scripts/abstract_routed.tcl 2>&1 | tee $(BUILD)/spray_core/logs/abstract_routed_$(1).log
endef

# The fast view is written last, so its latency figure stands for all three.
$(ABSTRACT)/spray_core_ff_latency.txt: $(BUILD)/spray_core/final.odb $(BUILD)/spray_core/stamps/abstract_routed.sha
	$(call routed_view,ss)
	$(call routed_view,tt)
	$(call routed_view,ff)

.PHONY: views-spray_core
views-spray_core: $(ABSTRACT)/spray_core_ff_latency.txt

$(BUILD)/hiiumaa/6_cts.odb: $(ABSTRACT)/spray_core_ff_latency.txt

# The top is floorplanned and placed on the routed views too. Without this,
# one make from a clean checkout placed the top on the placement views, which
# the routed ones then overwrote, and the next make built the top again.
$(BUILD)/hiiumaa/stamps/floorplan.sha $(BUILD)/hiiumaa/stamps/global_place.sha \
  $(BUILD)/hiiumaa/stamps/place.sha: $(ABSTRACT)/spray_core_ff_latency.txt

.PHONY: route-all
route-all: gds-spray_core views-spray_core gds-hiiumaa

# Routed ECO
# What routing left of setup, hold (both modes), slew and load is repaired
# on extracted parasitics, and only the nets it touched are routed again
# (flow/scripts/eco.tcl). Margins in ps. ROUTED_ODB_<level> above chooses
# whether the final stage starts from it. The hold margin covers what the
# flow's extraction and sign-off's differ by (1.5 ps on one scan input of a
# clean partition build) and what the partition loses in flat timing (0.8 ps
# in route-6), with room to spare. A pass that ends with negative slack in
# either mode is followed by another on its own extraction, and a miss after
# the third stops the build.
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 5

define eco_rules
$(BUILD)/$(1)/stamps/eco.sha: STAMP_INPUTS = $(call VIEWS,$(1)) flow/scripts/eco.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_clock.tcl flow/scripts/slack_check.tcl \
  flow/scripts/early_arcs_apply.tcl \
  flow/scripts/constraints.tcl flow/scripts/partition_nets.tcl flow/scripts/stage_report.tcl \
  flow/scripts/supply_pins.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1))
$(BUILD)/$(1)/stamps/eco.sha: STAMP_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(BUILD)/$(1)/7_3_eco.odb: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(BUILD)/$(1)/7_3_eco.odb: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
$(BUILD)/$(1)/7_3_eco.odb: $(BUILD)/$(1)/7_route.odb $(BUILD)/$(1)/stamps/eco.sha
	$$(call route_stage,$(1),eco)

.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/7_3_eco.odb
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Slack check of the ECO and final stages, on figures whose hold slack reads
# -0.0 ps and on figures without a setup slack. Each must stop.
SLACK_CHECK = tclsh flow/scripts/slack_check.tcl $(1)

.PHONY: check-slack-negative
check-slack-negative:
	@mkdir -p $(TARGETS_BUILD)/negative
	printf 'FIGURES final setup_wns_ps 10.9 setup_tns_ps 0.0 hold_wns_ps -0.0 hold_tns_ps 0.0\n' \
	  > $(TARGETS_BUILD)/negative/slack_hold.txt
	printf 'FIGURES final hold_wns_ps 5.6 hold_tns_ps 0.0\n' > $(TARGETS_BUILD)/negative/slack_missing.txt
	$(call expect_failure,$(call SLACK_CHECK,$(TARGETS_BUILD)/negative/slack_hold.txt),gives hold_wns_ps -0.0)
	$(call expect_failure,$(call SLACK_CHECK,$(TARGETS_BUILD)/negative/slack_missing.txt),No setup_wns_ps in)
