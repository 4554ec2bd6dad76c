# ============================================================================
# checks.mk   Project scripts on the ECO 1 database
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD    := openroad -no_init -exit

export BUILD_DIR := build/fgu_eco1

# Outputs apart from those of the release 1.0 database
override CHECKS_LOGS    := build/checks-eco1/logs
override SCAN_DIR       := build/checks-eco1/scan
override FOUR_STATE_DIR := build/checks-eco1/four_state
override WHITEBOX_DIR   := build/checks-eco1/whitebox
override GM_CARRY_DIR   := build/checks-eco1/gm_carry
override CLONE_START_DIR := build/checks-eco1/clone_start
override CHECKS_RTL     := $(BUILD_DIR)/src/rtl
override FOUR_STATE_RTL := $(sort $(wildcard $(CHECKS_RTL)/*.v)) rtl/macros/fakeregfile_64x64.v

# The ECO has no placement stage of its own. The clock report's bad case
# without a tree reads the placed database of release 1.0, on which the ECO
# was built.
CHECKS_PLACE := build/fgu/4_place.odb

include scripts/checks.mk

# ============================================================================
# End word of the test vectors
# ============================================================================
# The patched testbench holds 32768 vector words. Vectors that fill them
# without an end word must fail at load, not run as far as the words go (the
# simulator itself stops on a file longer than the image, and an unfilled
# word has no row kind): the bad case is 32768 words of test=pipes over and
# over with no end word, and the same build must pass test=loads.
BENCH_END_DIR := build/checks-eco1/bench_end

.PHONY: check-bench-end-bad
checks-bad: check-bench-end-bad

check-bench-end-bad: $(BUILD_DIR)/src/applied
	@rm -rf $(BENCH_END_DIR) && mkdir -p $(BENCH_END_DIR)/run/$(BUILD_DIR)/tests/cases
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    --build-jobs 4 --top-module fgu_tb --Mdir $(BENCH_END_DIR)/obj -o bench \
	    $(FOUR_STATE_RTL) $(FOUR_STATE_ICG) $(BUILD_DIR)/src/tb/fgu_tb.sv > $(BENCH_END_DIR)/build.log 2>&1
	awk '/^[12]_/ && words < 32768 { print; words++ }' $(foreach copy,1 2 3 4,$(BUILD_DIR)/tests/cases/pipes.hex) \
	    > $(BENCH_END_DIR)/run/$(BUILD_DIR)/tests/cases/end_filled.hex
	cp $(BUILD_DIR)/tests/cases/loads.hex $(BENCH_END_DIR)/run/$(BUILD_DIR)/tests/cases/loads.hex
	(cd $(BENCH_END_DIR)/run && ../obj/bench +test=loads > ../loads.log 2>&1); grep -q '^BENCH PASS' $(BENCH_END_DIR)/loads.log
	(cd $(BENCH_END_DIR)/run && ../obj/bench +test=end_filled > ../end_filled.log 2>&1); \
	    grep -q '^BENCH FAIL vectors of test end_filled have no end word' $(BENCH_END_DIR)/end_filled.log
	@echo "end_filled caught: $$(grep -m1 '^BENCH FAIL' $(BENCH_END_DIR)/end_filled.log)"
