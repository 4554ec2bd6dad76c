# ============================================================================
# eco3.mk   ECO 3 of release 1.3 on the release 1.2 database
# ============================================================================
# The rules follow those of ECO 2 but are kept apart from them, so that a
# later ECO cannot change how an earlier release is rebuilt.
ECO3_DIR     := build/fgu_eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_STAMPS  := $(ECO3_DIR)/stamps
ECO3_LOGS    := $(ECO3_DIR)/logs
ECO3_VIEWS   := $(ECO3_DIR)/views
ECO3_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
    $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL     := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_SOURCES := $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*) $(wildcard model/*) $(ECO3_PATCHES)

.PHONY: eco3 eco3-src eco3-synth eco3-views eco3-signoff eco3-checks eco3-release

eco3: $(ECO3_DIR)/1_synth.v $(ECO3_DIR)/final.gds $(ECO3_VIEWS)/fgu.lef runs/fgu_eco3_layout.png

define eco3_logged
	@mkdir -p $(ECO3_LOGS)
	$(1) > $(ECO3_LOGS)/$(2).log 2>&1 || { tail -n 30 $(ECO3_LOGS)/$(2).log; exit 1; }
endef

# ============================================================================
# Patched sources and test vectors
# ============================================================================
# The release 1.0 sources stay as they are. The patches of ECO 1, ECO 2 and
# then ECO 3 apply to a copy, and the patched generator writes the vectors
# of the patched testbench.
$(ECO3_STAMPS)/src.sha: FORCE
	$(call content_stamp,$(ECO3_SOURCES),)

$(ECO3_SRC)/applied: $(ECO3_STAMPS)/src.sha
	rm -rf $(ECO3_SRC) $(ECO3_DIR)/tests $(ECO3_DIR)/bench
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	    patch -s -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(MAKE) -s -C $(ECO3_SRC)/model GEN_BUILD=$(CURDIR)/$(ECO3_DIR)/bench CASES=$(CURDIR)/$(ECO3_DIR)/tests/cases
	touch $@

eco3-src: $(ECO3_SRC)/applied

# ============================================================================
# Netlist of the patched RTL
# ============================================================================
# The base's synthesis script, so that equiv compares the ECO database with
# the changed RTL as synthesis sees it.
$(ECO3_STAMPS)/synth.sha: $(ECO3_SRC)/applied FORCE
	$(call content_stamp,$(ECO3_RTL) flow/synth.tcl flow/platform.tcl,abc_delay_ps)

$(ECO3_DIR)/1_synth.v: $(ECO3_STAMPS)/synth.sha
	$(call eco3_logged,RTL_FILES="$(ECO3_RTL)" BUILD_DIR=$(ECO3_DIR) $(YOSYS) -c flow/synth.tcl,1_synth)

eco3-synth: $(ECO3_DIR)/1_synth.v

# ============================================================================
# ECO on the release database
# ============================================================================
# The release 1.2 database is the start, and nothing of it is rebuilt here.
$(ECO3_STAMPS)/eco.sha: $(ECO2_DIR)/final.odb FORCE
	$(call content_stamp,$(ECO2_DIR)/final.odb eco/eco3/eco3.tcl constraints/fgu_func.sdc $(COMMON),\
	    flow_sdc eco_route_iterations $(ROUTE_SETTINGS))

$(ECO3_DIR)/7_eco.odb: $(ECO3_STAMPS)/eco.sha
	$(call eco3_logged,ECO3_DIR=$(ECO3_DIR) ECO3_START=$(ECO2_DIR)/final.odb BUILD_DIR=$(ECO3_DIR) \
	    $(OPENROAD) eco/eco3/eco3.tcl,7_eco3)
	$(call eco3_logged,EXTRACT_DB=$(ECO3_DIR)/7_eco.odb EXTRACT_SPEF=$(ECO3_DIR)/7_eco.spef $(OPENROAD) flow/extract.tcl,7_extract)

$(ECO3_STAMPS)/final.sha: $(ECO3_DIR)/7_eco.odb FORCE
	$(call content_stamp,$(ECO3_DIR)/7_eco.odb eco/eco3/eco3_final.tcl flow/net_names.tcl $(COMMON),)

$(ECO3_DIR)/final.odb: $(ECO3_STAMPS)/final.sha
	$(call eco3_logged,BUILD_DIR=$(ECO3_DIR) $(OPENROAD) eco/eco3/eco3_final.tcl,8_final)

# ============================================================================
# Stream, picture and views
# ============================================================================
$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO3_DIR)/fgu.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO3_DIR)
	$(call eco3_logged,GDS_ALLOW_EMPTY=fakeregfile_64x64 $(KLAYOUT) -rd design_name=fgu -rd in_def=$(ECO3_DIR)/final.def \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO3_DIR)/fgu.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,8_gds)

# The units of the cells come from the patched synthesis.
runs/fgu_eco3_layout.png: $(ECO3_DIR)/final.odb $(ECO3_DIR)/1_synth.v flow/layout_boxes.tcl flow/layout_picture.py
	$(call eco3_logged,BUILD_DIR=$(ECO3_DIR) PICTURE_DB=$< PICTURE_BOXES=$(ECO3_DIR)/layout_boxes.txt \
	    PICTURE_MARK=$(ECO3_DIR)/eco3_cells.txt \
	    $(OPENROAD) flow/layout_boxes.tcl,8_picture_boxes)
	$(call eco3_logged,$(KLAYOUT) -rd boxes=$(ECO3_DIR)/layout_boxes.txt -rd png=$@ -rd mark_label="ECO 3 cells" -r flow/layout_picture.py,8_picture)

$(ECO3_STAMPS)/views.sha: $(ECO3_DIR)/final.odb FORCE
	$(call content_stamp,$(ECO3_DIR)/final.odb flow/extract.tcl flow/net_names.tcl flow/views.tcl constraints/fgu_func.sdc $(COMMON),flow_sdc)

$(ECO3_VIEWS)/fgu.lef: $(ECO3_STAMPS)/views.sha $(ECO3_DIR)/final.gds
	@mkdir -p $(ECO3_VIEWS)
	$(call eco3_logged,EXTRACT_DB=$(ECO3_DIR)/final.odb EXTRACT_SPEF=$(ECO3_DIR)/final.spef $(OPENROAD) flow/extract.tcl,9_extract)
	$(call eco3_logged,BUILD_DIR=$(ECO3_DIR) VIEW_KIND=abstract $(OPENROAD) flow/views.tcl,9_views_abstract)
	$(call eco3_logged,BUILD_DIR=$(ECO3_DIR) VIEW_KIND=SS $(OPENROAD) flow/views.tcl,9_views_ss)
	$(call eco3_logged,BUILD_DIR=$(ECO3_DIR) VIEW_KIND=FF $(OPENROAD) flow/views.tcl,9_views_ff)
	cp $(ECO3_DIR)/final.v $(ECO3_VIEWS)/fgu.v
	cp $(ECO3_DIR)/final.spef $(ECO3_VIEWS)/fgu.spef
	cp $(ECO3_DIR)/final.gds $(ECO3_VIEWS)/fgu.gds

eco3-views: $(ECO3_VIEWS)/fgu.lef

# ============================================================================
# Sign-off of release 1.3
# ============================================================================
eco3-signoff: eco3
	status=0; \
	$(SIGNOFF) run signoff/fgu_eco3.toml -j $(CORES) --out build/signoff-eco3-full --record -v || status=1; \
	$(MAKE) -k eco3-checks || status=1; \
	exit $$status

eco3-release: eco3
	$(SIGNOFF) run signoff/fgu_eco3.toml -j $(CORES) --out build/signoff-eco3-release --release -v

# The project's own scripts on the ECO database and the patched RTL
eco3-checks: eco3
	$(MAKE) -k -f eco/eco3/checks.mk checks
