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
PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS    := $(BUILD_DIR)/views

RTL    := $(sort $(wildcard rtl/*.v))
COMMON := flow/common.tcl flow/platform.tcl

.DELETE_ON_ERROR:
.PHONY: all test synth floorplan pdn global_place place early check-floorplan check-floorplan-bad ci clean FORCE cts global_route route eco final views signoff release excerpts

all: final views

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs again only when the content of one of its inputs changes. Each
# stamp holds the sums of those inputs and the lines of flow/settings.tcl that
# set the stage's own settings, and is rewritten only when they differ. A
# setting that the file does not set stops the stamp.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && for name in $(2); do grep -E "^set +$$name " flow/settings.tcl || \
	    { echo "flow/settings.tcl does not set $$name" >&2; exit 1; }; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ROUTE_SETTINGS := min_routing_layer max_routing_layer routing_adjustment

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL) flow/synth.tcl flow/platform.tcl,abc_delay_ps)

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth_units.txt flow/floorplan.tcl $(COMMON),\
	    core_width core_height core_margin macro_row_bottom macro_halo bank_channel tap_distance)

$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(COMMON),\
	    macro_halo rail_pitch strap_pitch macro_strap_pitch top_strap_pitch)

$(STAMPS)/global_place.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_pdn.odb flow/place_global.tcl flow/clone_registers.tcl flow/scan_swap.tcl \
	    flow/scan_stitch.tcl flow/place_checks.tcl constraints/fgu_func.sdc $(COMMON),\
	    flow_sdc place_density clone_registers scan_chain_count $(ROUTE_SETTINGS))

$(STAMPS)/place.sha: $(BUILD_DIR)/4_1_place_gp.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/4_1_place_gp.odb flow/place_repair.tcl constraints/fgu_func.sdc $(COMMON),flow_sdc setup_margin)

$(STAMPS)/cts.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/4_place.odb flow/cts.tcl constraints/fgu_func.sdc $(COMMON),flow_sdc setup_margin)

$(STAMPS)/global_route.sha: $(BUILD_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_cts.odb flow/global_route.tcl constraints/fgu_func.sdc $(COMMON),\
	    flow_sdc setup_margin $(ROUTE_SETTINGS))

$(STAMPS)/route.sha: $(BUILD_DIR)/6_1_grt.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_1_grt.odb flow/detail_route.tcl $(COMMON),\
	    route_threads route_iterations $(ROUTE_SETTINGS))

$(STAMPS)/eco.sha: $(BUILD_DIR)/6_route.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_route.odb flow/extract.tcl flow/net_names.tcl flow/eco.tcl flow/eco_swap.tcl constraints/fgu_func.sdc $(COMMON),\
	    flow_sdc route_threads eco_route_iterations $(ROUTE_SETTINGS))

$(STAMPS)/final.sha: $(BUILD_DIR)/7_eco.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/7_eco.odb flow/final.tcl flow/net_names.tcl $(COMMON),flow_sdc)

$(STAMPS)/views.sha: $(BUILD_DIR)/final.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/final.odb flow/extract.tcl flow/net_names.tcl flow/views.tcl constraints/fgu_func.sdc $(COMMON),flow_sdc)

# ============================================================================
# Stages
# ============================================================================
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_place_gp.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
global_route: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/7_eco.odb
final: $(BUILD_DIR)/final.gds runs/fgu_layout.png
views: $(VIEWS)/fgu.lef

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

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sha
	$(call logged,$(OPENROAD) flow/cts.tcl,5_cts)

# Global routing stops the stage when setup is far from met, so that no
# detailed route is spent on it.
$(BUILD_DIR)/6_1_grt.odb: $(STAMPS)/global_route.sha
	$(call logged,$(OPENROAD) flow/global_route.tcl,6_1_grt)

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sha
	$(call logged,$(OPENROAD) flow/detail_route.tcl,6_2_route)

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads.
$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.sha
	$(call logged,EXTRACT_DB=$(BUILD_DIR)/6_route.odb EXTRACT_SPEF=$(BUILD_DIR)/6_route.spef $(OPENROAD) flow/extract.tcl,7_extract)
	$(call logged,$(OPENROAD) flow/eco.tcl,7_eco)
	$(call logged,EXTRACT_DB=$(BUILD_DIR)/7_eco_route.odb EXTRACT_SPEF=$(BUILD_DIR)/7_eco_route.spef $(OPENROAD) flow/extract.tcl,7_extract_eco)
	$(call logged,$(OPENROAD) flow/eco_swap.tcl,7_eco_swap)

$(BUILD_DIR)/final.odb: $(STAMPS)/final.sha
	$(call logged,$(OPENROAD) flow/final.tcl,8_final)

# ============================================================================
# Stream and picture
# ============================================================================
# The register file macro has no layout in the kit and stays a black box.
KLAYOUT     := klayout -zz
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeregfile_64x64.lef
LAYOUT_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(BUILD_DIR)/fgu.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD_DIR)
	$(call logged,GDS_ALLOW_EMPTY=fakeregfile_64x64 $(KLAYOUT) -rd design_name=fgu -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/fgu.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,8_gds)

# The picture is drawn from the routed database before fill, which would
# cover the placement.
runs/fgu_layout.png: $(BUILD_DIR)/7_eco.odb flow/layout_boxes.tcl flow/layout_picture.py
	$(call logged,PICTURE_DB=$< PICTURE_BOXES=$(BUILD_DIR)/layout_boxes.txt $(OPENROAD) flow/layout_boxes.tcl,8_picture_boxes)
	$(call logged,$(KLAYOUT) -rd boxes=$(BUILD_DIR)/layout_boxes.txt -rd png=$@ -r flow/layout_picture.py,8_picture)

# ============================================================================
# Views
# ============================================================================
# Each timing model is written in a session with its corner alone.
$(VIEWS)/fgu.lef: $(STAMPS)/views.sha $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS)
	$(call logged,EXTRACT_DB=$(BUILD_DIR)/final.odb EXTRACT_SPEF=$(BUILD_DIR)/final.spef $(OPENROAD) flow/extract.tcl,9_extract)
	$(call logged,VIEW_KIND=abstract $(OPENROAD) flow/views.tcl,9_views_abstract)
	$(call logged,VIEW_KIND=SS $(OPENROAD) flow/views.tcl,9_views_ss)
	$(call logged,VIEW_KIND=FF $(OPENROAD) flow/views.tcl,9_views_ff)
	cp $(BUILD_DIR)/final.v $(VIEWS)/fgu.v
	cp $(BUILD_DIR)/final.spef $(VIEWS)/fgu.spef
	cp $(BUILD_DIR)/final.gds $(VIEWS)/fgu.gds

# ============================================================================
# Sign-off
# ============================================================================
# Every check runs even when an earlier one fails, and the target fails if
# any did. Release 1.0 is signed off first, then ECO 1 on its database,
# ECO 2 on the database of ECO 1 and ECO 3 on the database of ECO 2.
signoff: final views
	status=0; \
	$(SIGNOFF) run signoff/fgu.toml -j $(CORES) --out build/signoff-full --record -v || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k eco1-signoff || status=1; \
	$(MAKE) -k eco2-signoff || status=1; \
	$(MAKE) -k eco3-signoff || status=1; \
	exit $$status

# The release bars leave nothing open.
release: final views
	$(SIGNOFF) run signoff/fgu.toml -j $(CORES) --out build/signoff-release --release -v

# Report excerpts of a sign-off run for runs/ (make excerpts RUN=final-4).
excerpts:
	@test -n "$(RUN)" || { echo "name the run: make excerpts RUN=NAME"; exit 1; }
	python3 scripts/report_excerpts.py --run $(RUN) --commit $$(git rev-parse --short HEAD) \
	    --signoff build/signoff-full --build $(BUILD_DIR) --checks build/checks --out runs/reports_$(RUN).txt

# ============================================================================
# Checks
# ============================================================================
test:
	$(SIGNOFF) run signoff/fgu.toml -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff-test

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

# ============================================================================
# ECO 1, release 1.1
# ============================================================================
include eco/eco1/eco1.mk

# ============================================================================
# ECO 2, release 1.2
# ============================================================================
include eco/eco2/eco2.mk

# ============================================================================
# ECO 3, release 1.3
# ============================================================================
include eco/eco3/eco3.mk
