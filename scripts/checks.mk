# ============================================================================
# checks.mk   Project sign-off scripts and their bad cases
# ============================================================================
OPENROAD     ?= openroad -no_init -exit
CHECKS_DB    ?= $(BUILD_DIR)/final.odb
CHECKS_PLACE ?= $(BUILD_DIR)/4_place.odb
CHECKS_SYNTH ?= $(BUILD_DIR)/1_synth.v
CHECKS_SPEF  ?=
CHECKS_RTL   ?= rtl
CHECKS_OUT   ?= $(BUILD_DIR)/checks
CHECKS_LOGS  := build/checks/logs

checks_env = CHECK_DB=$(1) CHECK_SYNTH=$(CHECKS_SYNTH) CHECK_OUT=$(CHECKS_OUT) $(if $(CHECKS_SPEF),CHECK_SPEF=$(CHECKS_SPEF))

.PHONY: checks checks-bad check-clock check-clock-bad check-stages check-stages-bad clone-list clone-list-bad \
    check-four-state check-four-state-bad check-four-state-netlist check-four-state-netlist-bad check-views check-views-bad \
    check-whitebox check-whitebox-bad \
    check-gm-carry check-gm-carry-bad check-clone-start check-clone-start-bad

checks: check-clock check-stages clone-list check-scan check-four-state check-four-state-netlist check-whitebox check-gm-carry \
    check-clone-start check-views

# Every target here must fail on its bad case.
checks-bad: check-clock-bad check-stages-bad clone-list-bad check-scan-bad check-four-state-bad check-four-state-netlist-bad \
    check-whitebox-bad check-gm-carry-bad check-clone-start-bad check-views-bad

include scripts/scan_shift.mk

# ============================================================================
# Clock tree, utilization and SLVT share
# ============================================================================
check-clock: $(CHECKS_DB)
	@mkdir -p $(CHECKS_LOGS)
	$(call checks_env,$<) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_LOGS)/clock_report.log

# The placed database has no tree yet, the second case moves half of the
# cells to SLVT, and the third takes out the scan-enable tree.
check-clock-bad: $(CHECKS_PLACE) $(CHECKS_DB)
	@mkdir -p $(CHECKS_LOGS)
	! $(call checks_env,$(CHECKS_PLACE)) $(OPENROAD) scripts/clock_report.tcl > $(CHECKS_LOGS)/clock_report_no_tree.log 2>&1
	grep -q 'FAIL clock_report: no clock tree' $(CHECKS_LOGS)/clock_report_no_tree.log
	! $(call checks_env,$(CHECKS_DB)) CHECK_DAMAGE=tests/cases/clock_report_slvt.tcl $(OPENROAD) scripts/clock_report.tcl \
	    > $(CHECKS_LOGS)/clock_report_slvt.log 2>&1
	grep -q 'FAIL clock_report: .*SLVT share' $(CHECKS_LOGS)/clock_report_slvt.log
	! $(call checks_env,$(CHECKS_DB)) CHECK_DAMAGE=tests/cases/clock_report_scan_enable.tcl $(OPENROAD) scripts/clock_report.tcl \
	    > $(CHECKS_LOGS)/clock_report_scan_enable.log 2>&1
	grep -q 'FAIL clock_report: .*SE pins above' $(CHECKS_LOGS)/clock_report_scan_enable.log

# ============================================================================
# Stage table
# ============================================================================
check-stages: $(CHECKS_DB)
	@mkdir -p $(CHECKS_LOGS)
	$(call checks_env,$<) $(OPENROAD) scripts/stage_table.tcl 2>&1 | tee $(CHECKS_LOGS)/stage_table.log

check-stages-bad: $(CHECKS_DB)
	@mkdir -p $(CHECKS_LOGS)
	! $(call checks_env,$<) CHECK_OUT=build/checks/bad CHECK_DAMAGE=tests/cases/stage_table_lost_names.tcl \
	    $(OPENROAD) scripts/stage_table.tcl > $(CHECKS_LOGS)/stage_table_lost_names.log 2>&1
	grep -q 'FAIL stage_table: no timed endpoint in fa_x3' $(CHECKS_LOGS)/stage_table_lost_names.log

# ============================================================================
# Clone list
# ============================================================================
clone-list: $(CHECKS_DB) $(CHECKS_SYNTH)
	@mkdir -p $(CHECKS_LOGS)
	$(call checks_env,$<) $(OPENROAD) scripts/clone_list.tcl 2>&1 | tee $(CHECKS_LOGS)/clone_list.log

clone-list-bad: $(CHECKS_DB) $(CHECKS_SYNTH)
	@mkdir -p $(CHECKS_LOGS)
	! $(call checks_env,$<) CHECK_OUT=build/checks/bad CHECK_DAMAGE=tests/cases/clone_list_dead_copy.tcl \
	    $(OPENROAD) scripts/clone_list.tcl > $(CHECKS_LOGS)/clone_list_dead_copy.log 2>&1
	grep -q 'opa_r_fm\[0\]_reg drives nothing' $(CHECKS_LOGS)/clone_list_dead_copy.log
	! $(call checks_env,$<) CHECK_OUT=build/checks/bad CHECK_DAMAGE=tests/cases/clone_list_other_input.tcl \
	    $(OPENROAD) scripts/clone_list.tcl > $(CHECKS_LOGS)/clone_list_other_input.log 2>&1
	grep -q '_clone[0-9]*_\?[a-z_]*.* does not take the D net of' $(CHECKS_LOGS)/clone_list_other_input.log

# ============================================================================
# Four-state simulation of the RTL
# ============================================================================
# The kit's own ICGx1_ASAP7_75t_R model serves in Icarus.
FOUR_STATE_DIR := build/checks/four_state
FOUR_STATE_RTL := $(sort $(wildcard $(CHECKS_RTL)/*.v)) rtl/macros/fakeregfile_64x64.v
FOUR_STATE_ICG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

four_state_compile = iverilog -g2005 -I scripts -s four_state_tb -o $(FOUR_STATE_DIR)/$(2).vvp scripts/four_state_tb.v $(1) \
    $(FOUR_STATE_ICG) 2>&1 | { grep -v 'sorry: ifnone' || true; }
four_state_run     = vvp -n $(FOUR_STATE_DIR)/$(1).vvp 2>&1 | tee $(FOUR_STATE_DIR)/$(1).log

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(call four_state_compile,$(FOUR_STATE_RTL),rtl)
	$(call four_state_run,rtl)

# The ring control register loses its reset in the bad case.
check-four-state-bad:
	@mkdir -p $(FOUR_STATE_DIR)
	sed -f tests/cases/four_state_lost_reset.sed $(CHECKS_RTL)/fgu_ring.v > $(FOUR_STATE_DIR)/fgu_ring.v
	! cmp -s $(CHECKS_RTL)/fgu_ring.v $(FOUR_STATE_DIR)/fgu_ring.v
	$(call four_state_compile,$(filter-out $(CHECKS_RTL)/fgu_ring.v,$(FOUR_STATE_RTL)) $(FOUR_STATE_DIR)/fgu_ring.v,lost_reset)
	! $(call four_state_run,lost_reset)
	grep -q 'FAIL four_state' $(FOUR_STATE_DIR)/lost_reset.log

# The same testbench on the final netlist, with the kit's cell models, so
# that the reset of every valid flop is judged in the layout as well.
FOUR_STATE_NETLIST ?= $(BUILD_DIR)/final.v

four_state_netlist_compile = iverilog -g2005 -I scripts -s four_state_tb -o $(FOUR_STATE_DIR)/$(2).vvp scripts/four_state_tb.v $(1) \
    $(SCAN_DIR)/cells.v rtl/macros/fakeregfile_64x64.v 2>&1 | { grep -v 'sorry: ifnone' || true; }

check-four-state-netlist: $(FOUR_STATE_NETLIST) $(SCAN_DIR)/cells.v
	@mkdir -p $(FOUR_STATE_DIR)
	$(call four_state_netlist_compile,$(FOUR_STATE_NETLIST),netlist)
	$(call four_state_run,netlist)

check-four-state-netlist-bad: $(FOUR_STATE_NETLIST) $(SCAN_DIR)/cells.v
	@mkdir -p $(FOUR_STATE_DIR)
	sed -f tests/cases/four_state_netlist_lost_reset.sed $(FOUR_STATE_NETLIST) > $(FOUR_STATE_DIR)/lost_reset.v
	! cmp -s $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/lost_reset.v
	$(call four_state_netlist_compile,$(FOUR_STATE_DIR)/lost_reset.v,netlist_lost_reset)
	! $(call four_state_run,netlist_lost_reset)
	grep -q 'FAIL four_state' $(FOUR_STATE_DIR)/netlist_lost_reset.log

# ============================================================================
# Views read back around a top
# ============================================================================
# The block's own port timing is written once for each corner and kept
# until the database or the views change, since it takes minutes.
CHECKS_VIEWS  ?= $(BUILD_DIR)/views
VIEWS_CHECK   := $(CHECKS_OUT)/views
VIEWS_CORNERS := SS FF

views_check = CHECK_CORNER=$(1) CHECK_VIEWS=$(CHECKS_VIEWS) CHECK_FIGURES=$(VIEWS_CHECK)/block_$(1).tsv \
    CHECK_OUT=$(2) $(OPENROAD) scripts/check_views.tcl

$(VIEWS_CHECK)/block_%.tsv: $(CHECKS_DB) $(CHECKS_VIEWS)/fgu.lef scripts/views_reference.tcl constraints/fgu_func.sdc
	@mkdir -p $(@D) $(CHECKS_LOGS)
	CHECK_CORNER=$* CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_VIEWS)/fgu.spef CHECK_FIGURES=$@ \
	    $(OPENROAD) scripts/views_reference.tcl > $(CHECKS_LOGS)/views_reference_$*.log 2>&1 \
	    || { tail -n 20 $(CHECKS_LOGS)/views_reference_$*.log; exit 1; }

check-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/block_$(corner).tsv)
	@mkdir -p $(CHECKS_LOGS)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    $(call views_check,$$corner,$(VIEWS_CHECK)) 2>&1 | tee $(CHECKS_LOGS)/check_views_$$corner.log || status=1; \
	done; \
	exit $$status

# The bad model has lost the setup check of pick_valid and has the rising
# clock-to-output of cmpl_valid 10% slow.
check-views-bad: $(VIEWS_CHECK)/block_SS.tsv
	@mkdir -p $(VIEWS_CHECK)/bad $(CHECKS_LOGS)
	awk -f tests/cases/views_lost_arc.awk $(CHECKS_VIEWS)/fgu_SS.lib > $(VIEWS_CHECK)/bad/fgu_SS.lib
	! cmp -s $(CHECKS_VIEWS)/fgu_SS.lib $(VIEWS_CHECK)/bad/fgu_SS.lib
	! CHECK_LIB=$(VIEWS_CHECK)/bad/fgu_SS.lib $(call views_check,SS,$(VIEWS_CHECK)/bad) \
	    > $(CHECKS_LOGS)/check_views_lost_arc.log 2>&1
	grep -q 'FAIL  setup pick_valid clk/rise rise: the block has .*, the model has no such figure' \
	    $(CHECKS_LOGS)/check_views_lost_arc.log
	grep -q 'FAIL  clock_to_output cmpl_valid clk/rise rise: model' $(CHECKS_LOGS)/check_views_lost_arc.log

# ============================================================================
# White-box runs of the RTL
# ============================================================================
# Counter carries from preloaded counts and the clock-gate enable rule. Each
# bad case changes one RTL file in a copy, and the run it names must fail.
WHITEBOX_DIR := build/checks/whitebox
WHITEBOX_BAD := counter_carry:fgu_counters:counters high_hold:fgu_ring:counters h6_enable:fgu_regfile:gates \
    h6_load:fgu_regfile:gates write_gate:fgu_rf_sram:gates

whitebox_compile = iverilog -g2012 -s fgu_whitebox_tb -o $(WHITEBOX_DIR)/$(2).vvp tb/fgu_whitebox_tb.sv $(1) \
    $(FOUR_STATE_ICG) 2>&1 | { grep -v 'sorry: ifnone' || true; }

check-whitebox:
	@mkdir -p $(WHITEBOX_DIR)
	$(call whitebox_compile,$(FOUR_STATE_RTL),rtl)
	for test in counters gates; do \
	    vvp -n $(WHITEBOX_DIR)/rtl.vvp +test=$$test 2>&1 | tee $(WHITEBOX_DIR)/rtl_$$test.log || exit 1; \
	    grep -q '^PASS whitebox' $(WHITEBOX_DIR)/rtl_$$test.log || exit 1; \
	done

check-whitebox-bad:
	@mkdir -p $(WHITEBOX_DIR)
	for bad in $(WHITEBOX_BAD); do \
	    IFS=: read name module test <<< "$$bad"; \
	    mkdir -p $(WHITEBOX_DIR)/$$name; \
	    sed -f tests/cases/whitebox_$$name.sed $(CHECKS_RTL)/$$module.v > $(WHITEBOX_DIR)/$$name/$$module.v; \
	    if cmp -s $(CHECKS_RTL)/$$module.v $(WHITEBOX_DIR)/$$name/$$module.v; then echo "$$name changes nothing"; exit 1; fi; \
	    iverilog -g2012 -s fgu_whitebox_tb -o $(WHITEBOX_DIR)/$$name.vvp tb/fgu_whitebox_tb.sv \
	        $$(echo $(FOUR_STATE_RTL) | tr ' ' '\n' | grep -v "^$(CHECKS_RTL)/$$module.v$$") $(WHITEBOX_DIR)/$$name/$$module.v \
	        $(FOUR_STATE_ICG) 2>&1 | { grep -v 'sorry: ifnone' || true; }; \
	    vvp -n $(WHITEBOX_DIR)/$$name.vvp +test=$$test > $(WHITEBOX_DIR)/$$name.log 2>&1; \
	    grep -q 'FAIL whitebox' $(WHITEBOX_DIR)/$$name.log || { echo "$$name was not caught"; exit 1; }; \
	    echo "$$name caught: $$(grep -m1 'FAIL whitebox' $(WHITEBOX_DIR)/$$name.log)"; \
	done

# ============================================================================
# GM operand clones from a start state of their own
# ============================================================================
# The netlist's GM operand registers, clones included, are loaded with one
# start state, and the clock-gate override then opens the GM x2 gate before
# any GM operation. With every clone equal to its original, the x2 distance
# pair must sum to what the originals' values give, as in the RTL. The bad
# case starts each clone inverted against its original, and the same test
# must then fail; its log lists the x2 registers that differ from the first
# run, and the outputs of the 100 cycles that follow must equal the first
# run's.
CLONE_START_DIR     := build/checks/clone_start
CLONE_START_NETLIST ?= $(BUILD_DIR)/final.v

clone_start_compile = python3 scripts/clone_start_targets.py $(CLONE_START_NETLIST) $(CLONE_START_DIR)/clone_start_targets.vh \
    && iverilog -g2005 -I $(CLONE_START_DIR) -I scripts -s clone_start_probe_tb -o $(CLONE_START_DIR)/probe.vvp \
    scripts/clone_start_probe_tb.v $(CLONE_START_NETLIST) $(SCAN_DIR)/cells.v rtl/macros/fakeregfile_64x64.v 2>&1 \
    | { grep -v -e 'sorry: ifnone' -e 'sorry: procedural continuous assignments' || true; }

check-clone-start: $(CLONE_START_NETLIST) $(SCAN_DIR)/cells.v
	@mkdir -p $(CLONE_START_DIR)
	$(clone_start_compile)
	vvp -n $(CLONE_START_DIR)/probe.vvp > $(CLONE_START_DIR)/equal.log 2>&1
	grep -v -e '^x2 ' -e '^out ' $(CLONE_START_DIR)/equal.log
	grep -q '^RESULT consistent$$' $(CLONE_START_DIR)/equal.log

check-clone-start-bad: check-clone-start
	vvp -n $(CLONE_START_DIR)/probe.vvp +apart > $(CLONE_START_DIR)/apart.log 2>&1
	grep -v -e '^x2 ' -e '^out ' $(CLONE_START_DIR)/apart.log
	grep -q '^RESULT inconsistent$$' $(CLONE_START_DIR)/apart.log
	diff <(grep '^x2 ' $(CLONE_START_DIR)/equal.log) <(grep '^x2 ' $(CLONE_START_DIR)/apart.log) \
	    | awk '/^> / {print $$3}' > $(CLONE_START_DIR)/apart_differs.txt; \
	test -s $(CLONE_START_DIR)/apart_differs.txt
	echo "x2 registers that differ with the clones apart: $$(wc -l < $(CLONE_START_DIR)/apart_differs.txt)"; \
	tr '\n' ' ' < $(CLONE_START_DIR)/apart_differs.txt; echo
	test $$(grep -c '^out ' $(CLONE_START_DIR)/apart.log) -ge 100
	diff <(grep '^out ' $(CLONE_START_DIR)/equal.log) <(grep '^out ' $(CLONE_START_DIR)/apart.log)
	echo "outputs equal in both runs: $$(grep -c '^out ' $(CLONE_START_DIR)/apart.log) samples"

# ============================================================================
# GM lane carries tied low by synthesis
# ============================================================================
GM_CARRY_DIR := build/checks/gm_carry

check-gm-carry: $(CHECKS_SYNTH)
	@mkdir -p $(CHECKS_LOGS)
	python3 scripts/check_gm_carry.py --rtl $(CHECKS_RTL) --netlist $(CHECKS_SYNTH) --work $(GM_CARRY_DIR) 2>&1 | tee $(CHECKS_LOGS)/gm_carry.log

check-gm-carry-bad: $(CHECKS_SYNTH)
	@mkdir -p $(CHECKS_LOGS) $(GM_CARRY_DIR)/bad
	sed -f tests/cases/gm_carry_constant.sed $(CHECKS_RTL)/fgu_gmul.v > $(GM_CARRY_DIR)/bad/fgu_gmul.v
	! cmp -s $(CHECKS_RTL)/fgu_gmul.v $(GM_CARRY_DIR)/bad/fgu_gmul.v
	! python3 scripts/check_gm_carry.py --rtl $(CHECKS_RTL) --netlist $(CHECKS_SYNTH) --work $(GM_CARRY_DIR)/bad \
	    --gmul $(GM_CARRY_DIR)/bad/fgu_gmul.v > $(CHECKS_LOGS)/gm_carry_constant.log 2>&1
	grep -q 'fail  RTL: a model sets' $(CHECKS_LOGS)/gm_carry_constant.log
