# Forwarded clock phase

FORWARDED_CLOCK_WINDOW_PCT ?= 5

.PHONY: forwarded-clock forwarded-clock-negative
forwarded-clock:
	$(TARGET_ENV) FORWARDED_CLOCK_WINDOW_PCT=$(FORWARDED_CLOCK_WINDOW_PCT) OUT_DIR=$(TARGETS_BUILD)/forwarded-clock \
	  bash tests/targets/forwarded_clock.sh

# The broken top takes both copies from the PLL output, so they lead their
# registers and the offset is negative.
forwarded-clock-negative:
	$(call expect_failure,$(TARGET_ENV) FORWARDED_CLOCK_WINDOW_PCT=$(FORWARDED_CLOCK_WINDOW_PCT) \
	  OUT_DIR=$(TARGETS_BUILD)/forwarded-clock bash tests/targets/forwarded_clock.sh --broken,^FAIL forwarded-clock ss core_clk_(north|east): offset -[0-9])
