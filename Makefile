# ============================================================================
# Makefile   Build, flow and checks of the fgu block
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export BUILD_DIR := build/fgu

STAMPS   := $(BUILD_DIR)/stamps
LOGS     := $(BUILD_DIR)/logs
YOSYS    := yosys
OPENROAD := openroad -no_init -exit
SIGNOFF  := signoff
CORES    := 8

RTL    := $(sort $(wildcard rtl/*.v))
COMMON := flow/common.tcl flow/platform.tcl flow/settings.tcl

.DELETE_ON_ERROR:
.PHONY: all test synth floorplan pdn global_place place early check-floorplan check-floorplan-bad ci clean FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs again only when the content of one of its inputs changes. Each
# stamp holds the sums of those inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL) flow/synth.tcl flow/platform.tcl flow/settings.tcl)

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth_units.txt flow/floorplan.tcl $(COMMON))

$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(COMMON))

$(STAMPS)/global_place.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_pdn.odb flow/place_global.tcl flow/clone_registers.tcl flow/scan_swap.tcl \
	    flow/scan_stitch.tcl flow/place_checks.tcl constraints/fgu_func.sdc $(COMMON))

$(STAMPS)/place.sha: $(BUILD_DIR)/4_1_place_gp.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/4_1_place_gp.odb flow/place_repair.tcl constraints/fgu_func.sdc $(COMMON))

# ============================================================================
# Stages
# ============================================================================
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_place_gp.odb
place: $(BUILD_DIR)/4_place.odb

# Each stage logs to its own file, whose tail is shown when the stage fails.
define logged
	@mkdir -p $(LOGS)
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call logged,RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call logged,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call logged,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD_DIR)/4_1_place_gp.odb: $(STAMPS)/global_place.sha
	$(call logged,$(OPENROAD) flow/place_global.tcl,4_1_place_gp)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha
	$(call logged,$(OPENROAD) flow/place_repair.tcl,4_place)

# ============================================================================
# Checks
# ============================================================================
test:
	$(SIGNOFF) run signoff/fgu.toml -j $(CORES) --only lock,design,bench

early: $(BUILD_DIR)/4_1_place_gp.odb
	$(SIGNOFF) run signoff/fgu.toml -j $(CORES) --early $< --out build/signoff-early

check-floorplan: $(BUILD_DIR)/4_1_place_gp.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The bad case must make the check fail.
check-floorplan-bad: $(BUILD_DIR)/4_1_place_gp.odb
	! CHECK_DB=$< CHECK_DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl

ci: test global_place early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Project checks of the built design
# ============================================================================
include scripts/checks.mk
