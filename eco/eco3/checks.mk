# ============================================================================
# checks.mk   Project scripts on the ECO 3 database
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD    := openroad -no_init -exit

export BUILD_DIR := build/fgu_eco3

# Outputs apart from those of the release 1.0 database
override CHECKS_LOGS    := build/checks-eco3/logs
override SCAN_DIR       := build/checks-eco3/scan
override FOUR_STATE_DIR := build/checks-eco3/four_state
override WHITEBOX_DIR   := build/checks-eco3/whitebox
override GM_CARRY_DIR   := build/checks-eco3/gm_carry
override CLONE_START_DIR := build/checks-eco3/clone_start
override CHECKS_RTL     := $(BUILD_DIR)/src/rtl
override FOUR_STATE_RTL := $(sort $(wildcard $(CHECKS_RTL)/*.v)) rtl/macros/fakeregfile_64x64.v

# The ECO has no placement stage of its own. The clock report's bad case
# without a tree reads the placed database of release 1.0, on which ECO 1,
# ECO 2 and then ECO 3 were built.
CHECKS_PLACE := build/fgu/4_place.odb

include scripts/checks.mk

# ============================================================================
# Reset races of the register file and the snapshot
# ============================================================================
# The white-box run clocks one write gate early through a cell model of its
# own, so it compiles without the kit's cell file, and lets the reset reach
# the snapshot timer, part of a counter and LW1 valid after their capture.
# Each bad case, in a copy of the patched RTL, puts back what release 1.2 or
# an earlier release had: the reset in a write enable or the snapshot load,
# the direct reset in the counter and timer clears, or the load acceptance
# in the LW1 data gate. Each must fail on its own check.
RACE_DIR  := build/checks-eco3/reset_race
RACE_TB   := $(BUILD_DIR)/src/tb/fgu_whitebox_tb.sv $(BUILD_DIR)/src/tb/fgu_skew_icg.v
RACE_BAD  := write_enable:fgu_regfile:copy snapshot_load:fgu_counters:snapshot.of.counter.0.after.a.reset.in \
    counter_clear:fgu_counters:timer.late lw1_gate:fgu_regfile:register.7

.PHONY: check-reset-race check-reset-race-bad
checks: check-reset-race
checks-bad: check-reset-race-bad

check-reset-race: $(BUILD_DIR)/src/applied
	@rm -rf $(RACE_DIR)/good && mkdir -p $(RACE_DIR)/good
	iverilog -g2012 -s fgu_whitebox_tb -o $(RACE_DIR)/good/race.vvp $(RACE_TB) $(FOUR_STATE_RTL)
	vvp -n $(RACE_DIR)/good/race.vvp +test=reset_race 2>&1 | tee $(RACE_DIR)/good/race.log
	grep -q '^PASS whitebox' $(RACE_DIR)/good/race.log

check-reset-race-bad: $(BUILD_DIR)/src/applied
	for bad in $(RACE_BAD); do \
	    IFS=: read name module word <<< "$$bad"; \
	    rm -rf $(RACE_DIR)/$$name && mkdir -p $(RACE_DIR)/$$name; \
	    sed -f tests/cases/reset_race_$$name.sed $(CHECKS_RTL)/$$module.v > $(RACE_DIR)/$$name/$$module.v; \
	    if cmp -s $(CHECKS_RTL)/$$module.v $(RACE_DIR)/$$name/$$module.v; then echo "$$name changes nothing"; exit 1; fi; \
	    iverilog -g2012 -s fgu_whitebox_tb -o $(RACE_DIR)/$$name/race.vvp $(RACE_TB) \
	        $$(echo $(FOUR_STATE_RTL) | tr ' ' '\n' | grep -v "^$(CHECKS_RTL)/$$module.v$$") $(RACE_DIR)/$$name/$$module.v || exit 1; \
	    vvp -n $(RACE_DIR)/$$name/race.vvp +test=reset_race > $(RACE_DIR)/$$name/race.log 2>&1; \
	    grep -q "^FAIL whitebox: .* reset race checks disagreed, .*$$word" $(RACE_DIR)/$$name/race.log || \
	        { echo "$$name was not caught"; exit 1; }; \
	    echo "$$name caught: $$(grep -m1 '^FAIL whitebox' $(RACE_DIR)/$$name/race.log)"; \
	done
