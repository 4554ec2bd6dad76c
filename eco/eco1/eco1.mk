# ============================================================================
# eco1.mk   ECO 1 of release 1.1 on the release 1.0 database
# ============================================================================
ECO1_DIR     := build/fgu_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_STAMPS  := $(ECO1_DIR)/stamps
ECO1_LOGS    := $(ECO1_DIR)/logs
ECO1_VIEWS   := $(ECO1_DIR)/views
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_SOURCES := $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*) $(wildcard model/*) $(ECO1_PATCHES)

.PHONY: eco1 eco1-src eco1-synth eco1-views eco1-signoff eco1-checks eco1-release eco1-rtl-probe

eco1: $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/final.gds $(ECO1_VIEWS)/fgu.lef runs/fgu_eco1_layout.png

define eco1_logged
	@mkdir -p $(ECO1_LOGS)
	$(1) > $(ECO1_LOGS)/$(2).log 2>&1 || { tail -n 30 $(ECO1_LOGS)/$(2).log; exit 1; }
endef

# ============================================================================
# Patched sources and test vectors
# ============================================================================
# The release 1.0 sources stay as they are. The patches apply to a copy, and
# the patched generator writes the vectors of the patched testbench.
$(ECO1_STAMPS)/src.sha: FORCE
	$(call content_stamp,$(ECO1_SOURCES),)

$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_SRC) $(ECO1_DIR)/tests $(ECO1_DIR)/bench
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(MAKE) -s -C $(ECO1_SRC)/model GEN_BUILD=$(CURDIR)/$(ECO1_DIR)/bench CASES=$(CURDIR)/$(ECO1_DIR)/tests/cases
	touch $@

eco1-src: $(ECO1_SRC)/applied

# ============================================================================
# Netlist of the patched RTL
# ============================================================================
# The base's synthesis script, so that equiv compares the ECO database with
# the changed RTL as synthesis sees it.
$(ECO1_STAMPS)/synth.sha: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO1_RTL) flow/synth.tcl flow/platform.tcl,abc_delay_ps)

$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth.sha
	$(call eco1_logged,RTL_FILES="$(ECO1_RTL)" BUILD_DIR=$(ECO1_DIR) $(YOSYS) -c flow/synth.tcl,1_synth)

eco1-synth: $(ECO1_DIR)/1_synth.v

# ============================================================================
# ECO on the release database
# ============================================================================
# The release 1.0 database is the start, and nothing of it is rebuilt here.
$(ECO1_STAMPS)/eco.sha: $(BUILD_DIR)/final.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/final.odb eco/eco1/eco1.tcl constraints/fgu_func.sdc $(COMMON),\
	    flow_sdc eco_route_iterations $(ROUTE_SETTINGS))

$(ECO1_DIR)/7_eco.odb: $(ECO1_STAMPS)/eco.sha
	$(call eco1_logged,ECO1_DIR=$(ECO1_DIR) ECO1_START=$(BUILD_DIR)/final.odb BUILD_DIR=$(ECO1_DIR) \
	    $(OPENROAD) eco/eco1/eco1.tcl,7_eco1)
	$(call eco1_logged,EXTRACT_DB=$(ECO1_DIR)/7_eco.odb EXTRACT_SPEF=$(ECO1_DIR)/7_eco.spef $(OPENROAD) flow/extract.tcl,7_extract)

$(ECO1_STAMPS)/final.sha: $(ECO1_DIR)/7_eco.odb FORCE
	$(call content_stamp,$(ECO1_DIR)/7_eco.odb eco/eco1/eco1_final.tcl flow/net_names.tcl $(COMMON),)

$(ECO1_DIR)/final.odb: $(ECO1_STAMPS)/final.sha
	$(call eco1_logged,BUILD_DIR=$(ECO1_DIR) $(OPENROAD) eco/eco1/eco1_final.tcl,8_final)

# ============================================================================
# Stream, picture and views
# ============================================================================
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO1_DIR)/fgu.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO1_DIR)
	$(call eco1_logged,GDS_ALLOW_EMPTY=fakeregfile_64x64 $(KLAYOUT) -rd design_name=fgu -rd in_def=$(ECO1_DIR)/final.def \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO1_DIR)/fgu.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,8_gds)

# The units of the cells come from the patched synthesis.
runs/fgu_eco1_layout.png: $(ECO1_DIR)/final.odb $(ECO1_DIR)/1_synth.v flow/layout_boxes.tcl flow/layout_picture.py
	$(call eco1_logged,BUILD_DIR=$(ECO1_DIR) PICTURE_DB=$< PICTURE_BOXES=$(ECO1_DIR)/layout_boxes.txt \
	    PICTURE_MARK=$(ECO1_DIR)/eco1_cells.txt \
	    $(OPENROAD) flow/layout_boxes.tcl,8_picture_boxes)
	$(call eco1_logged,$(KLAYOUT) -rd boxes=$(ECO1_DIR)/layout_boxes.txt -rd png=$@ -rd mark_label="ECO 1 cells" -r flow/layout_picture.py,8_picture)

$(ECO1_STAMPS)/views.sha: $(ECO1_DIR)/final.odb FORCE
	$(call content_stamp,$(ECO1_DIR)/final.odb flow/extract.tcl flow/net_names.tcl flow/views.tcl constraints/fgu_func.sdc $(COMMON),flow_sdc)

$(ECO1_VIEWS)/fgu.lef: $(ECO1_STAMPS)/views.sha $(ECO1_DIR)/final.gds
	@mkdir -p $(ECO1_VIEWS)
	$(call eco1_logged,EXTRACT_DB=$(ECO1_DIR)/final.odb EXTRACT_SPEF=$(ECO1_DIR)/final.spef $(OPENROAD) flow/extract.tcl,9_extract)
	$(call eco1_logged,BUILD_DIR=$(ECO1_DIR) VIEW_KIND=abstract $(OPENROAD) flow/views.tcl,9_views_abstract)
	$(call eco1_logged,BUILD_DIR=$(ECO1_DIR) VIEW_KIND=SS $(OPENROAD) flow/views.tcl,9_views_ss)
	$(call eco1_logged,BUILD_DIR=$(ECO1_DIR) VIEW_KIND=FF $(OPENROAD) flow/views.tcl,9_views_ff)
	cp $(ECO1_DIR)/final.v $(ECO1_VIEWS)/fgu.v
	cp $(ECO1_DIR)/final.spef $(ECO1_VIEWS)/fgu.spef
	cp $(ECO1_DIR)/final.gds $(ECO1_VIEWS)/fgu.gds

eco1-views: $(ECO1_VIEWS)/fgu.lef

# ============================================================================
# Sign-off of release 1.1
# ============================================================================
eco1-signoff: eco1
	status=0; \
	$(SIGNOFF) run signoff/fgu_eco1.toml -j $(CORES) --out build/signoff-eco1-full --record -v || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	exit $$status

eco1-release: eco1
	$(SIGNOFF) run signoff/fgu_eco1.toml -j $(CORES) --out build/signoff-eco1-release --release -v

# The project's own scripts on the ECO database and the patched RTL
eco1-checks: eco1
	$(MAKE) -k -f eco/eco1/checks.mk checks

# ============================================================================
# Probe of the rtl check's random runs
# ============================================================================
# The ECO database with the GM operand clones' loads moved to their
# originals, judged by the rtl check alone (runs/eco1.rst, section 4).
ECO1_PROBE := build/rtl-probe

eco1-rtl-probe: $(ECO1_DIR)/final.odb
	@mkdir -p $(ECO1_PROBE)
	$(call eco1_logged,PROBE_DB=$< PROBE_OUT=$(ECO1_PROBE)/final.odb $(OPENROAD) scripts/rtl_clone_probe.tcl,rtl_probe)
	sed -e 's#^odb   = "$(ECO1_DIR)/final.odb"#odb   = "$(ECO1_PROBE)/final.odb"#' \
	    -e 's#^name = "fgu-eco1"#name = "fgu-eco1-probe"#' signoff/fgu_eco1.toml > $(ECO1_PROBE)/probe.toml
	grep -q '^odb   = "$(ECO1_PROBE)/final.odb"' $(ECO1_PROBE)/probe.toml
	$(SIGNOFF) run $(ECO1_PROBE)/probe.toml -j 4 --only rtl --out $(ECO1_PROBE)/out -v
