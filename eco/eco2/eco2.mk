# ============================================================================
# eco2.mk   ECO 2 of release 1.2 on the release 1.1 database
# ============================================================================
# The rules follow those of ECO 1 but are kept apart from them, so that a
# later ECO cannot change how an earlier release is rebuilt.
ECO2_DIR     := build/fgu_eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_STAMPS  := $(ECO2_DIR)/stamps
ECO2_LOGS    := $(ECO2_DIR)/logs
ECO2_VIEWS   := $(ECO2_DIR)/views
ECO2_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL     := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_SOURCES := $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*) $(wildcard model/*) $(ECO2_PATCHES)

.PHONY: eco2 eco2-src eco2-synth eco2-views eco2-signoff eco2-checks eco2-release

eco2: $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/final.gds $(ECO2_VIEWS)/fgu.lef runs/fgu_eco2_layout.png

define eco2_logged
	@mkdir -p $(ECO2_LOGS)
	$(1) > $(ECO2_LOGS)/$(2).log 2>&1 || { tail -n 30 $(ECO2_LOGS)/$(2).log; exit 1; }
endef

# ============================================================================
# Patched sources and test vectors
# ============================================================================
# The release 1.0 sources stay as they are. The patches of ECO 1 and then
# those of ECO 2 apply to a copy, and the patched generator writes the
# vectors of the patched testbench.
$(ECO2_STAMPS)/src.sha: FORCE
	$(call content_stamp,$(ECO2_SOURCES),)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/src.sha
	rm -rf $(ECO2_SRC) $(ECO2_DIR)/tests $(ECO2_DIR)/bench
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(MAKE) -s -C $(ECO2_SRC)/model GEN_BUILD=$(CURDIR)/$(ECO2_DIR)/bench CASES=$(CURDIR)/$(ECO2_DIR)/tests/cases
	touch $@

eco2-src: $(ECO2_SRC)/applied

# ============================================================================
# Netlist of the patched RTL
# ============================================================================
# The base's synthesis script, so that equiv compares the ECO database with
# the changed RTL as synthesis sees it.
$(ECO2_STAMPS)/synth.sha: $(ECO2_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_RTL) flow/synth.tcl flow/platform.tcl,abc_delay_ps)

$(ECO2_DIR)/1_synth.v: $(ECO2_STAMPS)/synth.sha
	$(call eco2_logged,RTL_FILES="$(ECO2_RTL)" BUILD_DIR=$(ECO2_DIR) $(YOSYS) -c flow/synth.tcl,1_synth)

eco2-synth: $(ECO2_DIR)/1_synth.v

# ============================================================================
# ECO on the release database
# ============================================================================
# The release 1.1 database is the start, and nothing of it is rebuilt here.
$(ECO2_STAMPS)/eco.sha: $(ECO1_DIR)/final.odb FORCE
	$(call content_stamp,$(ECO1_DIR)/final.odb eco/eco2/eco2.tcl constraints/fgu_func.sdc $(COMMON),\
	    flow_sdc eco_route_iterations $(ROUTE_SETTINGS))

$(ECO2_DIR)/7_eco.odb: $(ECO2_STAMPS)/eco.sha
	$(call eco2_logged,ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO1_DIR)/final.odb BUILD_DIR=$(ECO2_DIR) \
	    $(OPENROAD) eco/eco2/eco2.tcl,7_eco2)
	$(call eco2_logged,EXTRACT_DB=$(ECO2_DIR)/7_eco.odb EXTRACT_SPEF=$(ECO2_DIR)/7_eco.spef $(OPENROAD) flow/extract.tcl,7_extract)

$(ECO2_STAMPS)/final.sha: $(ECO2_DIR)/7_eco.odb FORCE
	$(call content_stamp,$(ECO2_DIR)/7_eco.odb eco/eco2/eco2_final.tcl flow/net_names.tcl $(COMMON),)

$(ECO2_DIR)/final.odb: $(ECO2_STAMPS)/final.sha
	$(call eco2_logged,BUILD_DIR=$(ECO2_DIR) $(OPENROAD) eco/eco2/eco2_final.tcl,8_final)

# ============================================================================
# Stream, picture and views
# ============================================================================
$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO2_DIR)/fgu.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO2_DIR)
	$(call eco2_logged,GDS_ALLOW_EMPTY=fakeregfile_64x64 $(KLAYOUT) -rd design_name=fgu -rd in_def=$(ECO2_DIR)/final.def \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO2_DIR)/fgu.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,8_gds)

# The units of the cells come from the patched synthesis.
runs/fgu_eco2_layout.png: $(ECO2_DIR)/final.odb $(ECO2_DIR)/1_synth.v flow/layout_boxes.tcl flow/layout_picture.py
	$(call eco2_logged,BUILD_DIR=$(ECO2_DIR) PICTURE_DB=$< PICTURE_BOXES=$(ECO2_DIR)/layout_boxes.txt \
	    PICTURE_MARK=$(ECO2_DIR)/eco2_cells.txt \
	    $(OPENROAD) flow/layout_boxes.tcl,8_picture_boxes)
	$(call eco2_logged,$(KLAYOUT) -rd boxes=$(ECO2_DIR)/layout_boxes.txt -rd png=$@ -rd mark_label="ECO 2 cells" -r flow/layout_picture.py,8_picture)

$(ECO2_STAMPS)/views.sha: $(ECO2_DIR)/final.odb FORCE
	$(call content_stamp,$(ECO2_DIR)/final.odb flow/extract.tcl flow/net_names.tcl flow/views.tcl constraints/fgu_func.sdc $(COMMON),flow_sdc)

$(ECO2_VIEWS)/fgu.lef: $(ECO2_STAMPS)/views.sha $(ECO2_DIR)/final.gds
	@mkdir -p $(ECO2_VIEWS)
	$(call eco2_logged,EXTRACT_DB=$(ECO2_DIR)/final.odb EXTRACT_SPEF=$(ECO2_DIR)/final.spef $(OPENROAD) flow/extract.tcl,9_extract)
	$(call eco2_logged,BUILD_DIR=$(ECO2_DIR) VIEW_KIND=abstract $(OPENROAD) flow/views.tcl,9_views_abstract)
	$(call eco2_logged,BUILD_DIR=$(ECO2_DIR) VIEW_KIND=SS $(OPENROAD) flow/views.tcl,9_views_ss)
	$(call eco2_logged,BUILD_DIR=$(ECO2_DIR) VIEW_KIND=FF $(OPENROAD) flow/views.tcl,9_views_ff)
	cp $(ECO2_DIR)/final.v $(ECO2_VIEWS)/fgu.v
	cp $(ECO2_DIR)/final.spef $(ECO2_VIEWS)/fgu.spef
	cp $(ECO2_DIR)/final.gds $(ECO2_VIEWS)/fgu.gds

eco2-views: $(ECO2_VIEWS)/fgu.lef

# ============================================================================
# Sign-off of release 1.2
# ============================================================================
eco2-signoff: eco2
	status=0; \
	$(SIGNOFF) run signoff/fgu_eco2.toml -j $(CORES) --out build/signoff-eco2-full --record -v || status=1; \
	$(MAKE) -k eco2-checks || status=1; \
	exit $$status

eco2-release: eco2
	$(SIGNOFF) run signoff/fgu_eco2.toml -j $(CORES) --out build/signoff-eco2-release --release -v

# The project's own scripts on the ECO database and the patched RTL
eco2-checks: eco2
	$(MAKE) -k -f eco/eco2/checks.mk checks

