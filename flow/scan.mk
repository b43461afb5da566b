# Scan chains, stitched after placement

define scan_rules
$(BUILD)/$(1)/stamps/stitch.sha: STAMP_INPUTS = flow/scripts/scan_stitch.tcl flow/scripts/synchronizers.tcl

$(BUILD)/$(1)/5_stitch.odb $(BUILD)/$(1)/5_stitch.v $(BUILD)/$(1)/scan_chains.txt &: $(BUILD)/$(1)/5_place.odb \
    $(BUILD)/$(1)/stamps/stitch.sha
	$$(call openroad_stage,$(1),scan_stitch,ss)

.PHONY: stitch-$(1) check-scan-$(1)
stitch-$(1): $(BUILD)/$(1)/5_stitch.odb

# The shift simulation runs on the final netlist, whose chains must trace
# to the stitched list, and its negative run on a copy with a chain cut.
check-scan-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/scan_chains.txt
	BUILD=$(BUILD) bash tests/scan/run.sh $(1)
	BUILD=$(BUILD) bash tests/scan/run.sh $(1) --broken
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# The top's chains run through the partition's segments, whose lengths it
# reads, and its simulation holds the partition's netlist.
$(TOP_STAMPS)/stitch.sha: $(BUILD)/spray_core/scan_chains.txt
$(TOP_STAMPS)/stitch.sha: STAMP_INPUTS += $(BUILD)/spray_core/scan_chains.txt
check-scan-hiiumaa: $(BUILD)/spray_core/final.odb
