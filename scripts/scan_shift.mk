# ============================================================================
# scan_shift.mk   Scan shift simulation of the final netlist
# ============================================================================
SCAN_DIR     := build/checks/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS  := $(SCAN_DIR)/cells.v rtl/macros/fakeregfile_64x64.v

.PHONY: check-scan check-scan-bad

# ============================================================================
# Cell models
# ============================================================================
# The kit models its RVT cells only. LVT and SLVT cells have the same
# function, so every model is copied under the other two names. The model
# files repeat their primitives, which are taken once.
$(SCAN_DIR)/cells.v:
	@mkdir -p $(@D)
	awk '/^primitive/ {skip = ($$2 in seen); seen[$$2] = 1; inside = 1} inside && !skip {print} /^endprimitive/ {inside = 0}' \
	    $(SCAN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.tmp
	for flavour in R L SL; do \
	    for file in $(SCAN_KIT)/asap7sc7p5t_*.v $(SCAN_KIT)/empty.v; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
	    done; \
	done >> $@.tmp
	mv $@.tmp $@

# ============================================================================
# Netlist from a database
# ============================================================================
# For a run before final.v exists: make check-scan SCAN_NETLIST=build/checks/scan/4_place.v
$(SCAN_DIR)/%.v: $(BUILD_DIR)/%.odb
	@mkdir -p $(@D)
	echo "read_db $<; write_verilog $@" > $(SCAN_DIR)/write_$*.tcl
	$(OPENROAD) $(SCAN_DIR)/write_$*.tcl > $(SCAN_DIR)/write_$*.log 2>&1

# ============================================================================
# Shift simulation
# ============================================================================
# Icarus prints one line for each edge path with ifnone in the kit's specify
# blocks, which it ignores. Those lines are dropped.
scan_trace   = python3 scripts/scan_chains.py $(1) $(SCAN_DIR)/$(2).args
scan_compile = iverilog -g2012 -s scan_shift_tb -o $(SCAN_DIR)/$(2).vvp scripts/scan_shift_tb.sv $(1) $(SCAN_MODELS) \
    2>&1 | { grep -v 'sorry: ifnone' || true; }
scan_run     = vvp -n $(SCAN_DIR)/$(2).vvp $$(cat $(SCAN_DIR)/$(2).args) 2>&1 | tee $(SCAN_DIR)/$(2).log

check-scan: $(SCAN_NETLIST) $(SCAN_MODELS)
	$(call scan_trace,$(SCAN_NETLIST),shift)
	$(call scan_compile,$(SCAN_NETLIST),shift)
	$(call scan_run,$(SCAN_NETLIST),shift)

# The bad netlist has the test enable of one clock gate tied low, so the
# chains through the first multiplier stage must fail.
check-scan-bad: $(SCAN_NETLIST) $(SCAN_MODELS)
	sed -f tests/cases/scan_gate_test_enable.sed $(SCAN_NETLIST) > $(SCAN_DIR)/gate_test_enable.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/gate_test_enable.v
	$(call scan_trace,$(SCAN_DIR)/gate_test_enable.v,gate_test_enable)
	$(call scan_compile,$(SCAN_DIR)/gate_test_enable.v,gate_test_enable)
	! $(call scan_run,$(SCAN_DIR)/gate_test_enable.v,gate_test_enable)
	grep -q 'FAIL scan_shift' $(SCAN_DIR)/gate_test_enable.log
