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
