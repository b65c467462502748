# checks beyond sign-off, included after tools/flow.mk

POPPY ?= poppy
SIM_SEED ?= 1
SIM_TIMEOUT ?= 1800
TIMING_TOOL ?= $(LAYPNR)
CHECK_DIR := build/checks
CHANNELS := 0 1 2 3 4 5 6 7

.PHONY: $(addprefix check-scan-,$(LEVELS)) $(addprefix check-reset-,$(LEVELS)) $(addprefix check-slvt-,$(LEVELS)) \
	$(addprefix check-skew-,$(LEVELS)) check-skew-hierarchy check-flat-timing check-mbist-ime_top checks

# the layout each check reads, routed once it exists, placed until then
# the top's routed layout is the one after its hold repair, where that exists
final_results = $(firstword $(foreach variant,eco base,$(if $(wildcard $(call flow_work,$(1))/results/asap7/$(1)/$(variant)/6_final.odb),$(call flow_work,$(1))/results/asap7/$(1)/$(variant))) $(call flow_results,$(1)))
check_db = $(firstword $(wildcard $(call final_results,$(1))/6_final.odb) $(call flow_results,$(1))/3_3_place_gp.odb)
# a routed layout is judged on the sign-off's own extraction of each corner, from a sign-off run of that same layout:
# the flow's own extraction read the top's clock 41 ps earlier and its port paths into the partitions 18 ps worse (run top-eco-11)
CHANNEL_SIGNOFF_DIR ?= build/signoff/ime_channel
signoff_dir = $(if $(filter ime_top,$(1)),$(TOP_SIGNOFF_DIR),$(CHANNEL_SIGNOFF_DIR))
check_spef = $(call signoff_dir,$(1))/parasitics/$(2).spef
same_layout = python3 scripts/signoff_matches.py $(call signoff_dir,$(1))/report.json $(call final_results,$(1))/6_final.def
ROUTED_ime_channel = $(wildcard $(call final_results,ime_channel)/6_final.odb)
ROUTED_ime_top = $(wildcard $(call final_results,ime_top)/6_final.odb)

# cell models for gate-level runs, one copy for each threshold, outside the repository
# the routed layouts also hold filler, tap and decap cells of all three thresholds
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := models/ime_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv models/fakeram7_64x28.sv

$(CHECK_DIR)/cells.f: tools/checks.mk
	mkdir -p $(CHECK_DIR)/cells
	for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
		name=$$(basename $$model); \
		cp $$model $(CHECK_DIR)/cells/$$name; \
		for flavor in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(CHECK_DIR)/cells/$$(echo $$name | sed "s/RVT/$${flavor}VT/"); \
		done; \
	done
	for flavor in R L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(CELL_MODELS)/empty.v > $(CHECK_DIR)/cells/physical_$${flavor}VT.v; \
	done
	ls $(abspath $(CHECK_DIR))/cells/*.v > $@.new
	for model in $(MACRO_MODELS); do echo $(abspath $$model) >> $@.new; done
	mv $@.new $@

# netlists written from the layouts
write_netlist = mkdir -p $(CHECK_DIR)/$(1) && \
	{ test -f $(call check_db,$(1)) || { echo "no layout of $(1) to check"; false; }; } && \
	{ PLACED_ODB=$(call check_db,$(1)) PLACED_NETLIST=$(abspath $(CHECK_DIR)/$(1)/layout.v) \
	$(LAYPNR) -exit tools/write_netlist.tcl > $(CHECK_DIR)/$(1)/write_netlist.log 2>&1 || { cat $(CHECK_DIR)/$(1)/write_netlist.log; false; }; }
write_netlists = $(foreach level,$(patsubst $(CHECK_DIR)/%/layout.v,%,$(filter $(CHECK_DIR)/%/layout.v,$(1))),$(call write_netlist,$(level)) &&) true

SCAN_NETLISTS_ime_channel ?= $(CHECK_DIR)/ime_channel/layout.v
SCAN_NETLISTS_ime_top ?= $(CHECK_DIR)/ime_top/layout.v $(CHECK_DIR)/ime_channel/layout.v
RESET_NETLISTS_ime_channel ?= $(if $(ROUTED_ime_channel),$(CHECK_DIR)/ime_channel/layout.v,$(call synth_dir,ime_channel)/ime_channel.v)
RESET_NETLISTS_ime_top ?= $(if $(ROUTED_ime_top),$(CHECK_DIR)/ime_top/layout.v $(CHECK_DIR)/ime_channel/layout.v,$(call synth_dir,ime_top)/ime_top.v $(call synth_dir,ime_channel)/ime_channel.v)
MBIST_NETLISTS ?= $(RESET_NETLISTS_ime_top)

# gate-level runs from an unknown state, without timing
gate_sim = cd $(1) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(2) --top $(3) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify > sim.log 2>&1; \
	status=$$?; tail -5 sim.log; test $$status -eq 0 && grep -q "check passed" sim.log && ! grep -q "^ERROR" sim.log

sim_list = { echo -f $(abspath $(CHECK_DIR))/cells.f; echo +incdir+$(abspath tests/cases); for file in $(1); do echo $(abspath $$file); done; }

# scan: shift every chain end to end, then compare dumps after two keys
stitch_report_ime_channel ?= $(call flow_work,ime_channel)/reports/asap7/ime_channel/base/scan_chains.rpt
stitch_report_ime_top ?= $(call flow_work,ime_top)/reports/asap7/ime_top/base/scan_chains.rpt

$(addprefix check-scan-,$(LEVELS)): check-scan-%: $(CHECK_DIR)/cells.f
	$(call write_netlists,$(SCAN_NETLISTS_$*))
	mkdir -p $(CHECK_DIR)/$*/scan
	python3 scripts/gen_scan_tb.py --top $* --bench $(CHECK_DIR)/$*/scan/scan_tb.sv \
		$(addprefix --stitch-report ,$(wildcard $(stitch_report_$*))) --report $(CHECK_DIR)/$*/scan/chains.txt $(SCAN_NETLISTS_$*)
	$(call sim_list,$(SCAN_NETLISTS_$*) $(CHECK_DIR)/$*/scan/scan_tb.sv) > $(CHECK_DIR)/$*/scan/scan.f
	$(call gate_sim,$(CHECK_DIR)/$*/scan,scan.f,scan_tb)

# reset: minimum reset lengths from an unknown state
reset_bench_ime_channel := tests/cases/reset_channel_tb.sv
reset_bench_ime_top := tests/cases/reset_top_tb.sv

$(addprefix check-reset-,$(LEVELS)): check-reset-%: $(CHECK_DIR)/cells.f
	$(call write_netlists,$(RESET_NETLISTS_$*))
	mkdir -p $(CHECK_DIR)/$*/reset
	$(call sim_list,$(RESET_NETLISTS_$*) $(reset_bench_$*)) > $(CHECK_DIR)/$*/reset/reset.f
	$(call gate_sim,$(CHECK_DIR)/$*/reset,reset.f,$(basename $(notdir $(reset_bench_$*))))

# memory test through the tap on the top with its partitions
check-mbist-ime_top: $(CHECK_DIR)/cells.f
	$(call write_netlists,$(MBIST_NETLISTS))
	mkdir -p $(CHECK_DIR)/ime_top/mbist
	$(call sim_list,$(MBIST_NETLISTS) tests/cases/mbist_top_tb.sv) > $(CHECK_DIR)/ime_top/mbist/mbist.f
	$(call gate_sim,$(CHECK_DIR)/ime_top/mbist,mbist.f,mbist_top_tb)

# threshold mix of the placed or routed layout
$(addprefix check-slvt-,$(LEVELS)): check-slvt-%:
	mkdir -p $(CHECK_DIR)/$*
	CHECK_DB=$(call check_db,$*) $(LAYPNR) -exit scripts/slvt_share.tcl > $(CHECK_DIR)/$*/slvt.log 2>&1; \
		status=$$?; grep -v "^read " $(CHECK_DIR)/$*/slvt.log; test $$status -eq 0 && grep -q "^pass: SLVT share" $(CHECK_DIR)/$*/slvt.log

# each corner's Liberty, RVT first for its units, macros last
# the kit's releases that the platform uses, since FF holds a second SIMPLE release
corner_lib_names = SEQ_$(1)_$(2)_nldm_220123.lib INVBUF_$(1)_$(2)_nldm_220122.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	AO_$(1)_$(2)_nldm_211120.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call corner_lib_names,$(vt),$(1)))) $(MACRO_LIBS)
CHANNEL_VIEW_LIB_SS ?= $(CHANNEL_LIB)
CHANNEL_VIEW_LIB_FF ?= $(firstword $(wildcard build/ime_channel/abstract/*fast*.lib))
SKEW_CORNERS := SS FF

# a constraint whose objects matched nothing fails the check as the flow does
no_empty_match = ! grep -E "STA-[0-9]+\].*(not found|does nothing)"
skew_budget_ime_channel := 80
skew_budget_ime_top := 100
skew_exclude_ime_top := ime_channel
# the register and test clocks run at the top only, so the top's own trees are theirs through the hierarchy
skew_clocks_ime_channel := clk
skew_clocks_ime_top := clk reg_clk tck

# clock skew of one level from its own layout, with ideal clocks and no parasitics until it is routed
$(addprefix check-skew-,$(LEVELS)): check-skew-%:
	mkdir -p $(CHECK_DIR)/$*
	rm -f $(CHECK_DIR)/$*/skew.log
	$(if $(ROUTED_$*),$(call same_layout,$*))
	$(foreach corner,$(SKEW_CORNERS),$(foreach clock,$(skew_clocks_$*),CHECK_DB=$(call check_db,$*) CHECK_CORNER=$(corner) \
		CHECK_CLOCK=$(clock) SKEW_BUDGET_PS=$(skew_budget_$*) \
		CHECK_LIBS="$(call corner_libs,$(corner)) $(if $(filter ime_top,$*),$(CHANNEL_VIEW_LIB_$(corner)))" \
		CHECK_SDC=constraints/$*/func.sdc CHECK_EXCLUDE_CELLS="$(skew_exclude_$*)" \
		$(if $(ROUTED_$*),CHECK_SPEF=$(call check_spef,$*,$(corner)),CHECK_IDEAL=1) \
		$(LAYPNR) -exit scripts/clock_skew.tcl >> $(CHECK_DIR)/$*/skew.log 2>&1 || status=1;)) \
	grep -h "clock skew\|FAIL\|clock pins" $(CHECK_DIR)/$*/skew.log; test -z "$$status" && $(no_empty_match) $(CHECK_DIR)/$*/skew.log && \
		test $$(grep -c "^pass: clock skew" $(CHECK_DIR)/$*/skew.log) -eq $(words $(foreach corner,$(SKEW_CORNERS),$(skew_clocks_$*)))

# the top and every partition from netlists and parasitics
flat_netlists = $(CHECK_DIR)/ime_top/layout.v $(CHECK_DIR)/ime_channel/layout.v
flat_spef = $(call check_spef,ime_top,$(1)) $(foreach channel,$(CHANNELS),gen_channel[$(channel)].u_channel=$(call check_spef,ime_channel,$(1)))

check-skew-hierarchy:
	$(call same_layout,ime_top)
	$(call same_layout,ime_channel)
	$(call write_netlists,$(flat_netlists))
	rm -f $(CHECK_DIR)/ime_top/skew_hierarchy.log
	$(foreach corner,$(SKEW_CORNERS),CHECK_NETLISTS="$(flat_netlists)" CHECK_TOP=ime_top CHECK_CORNER=$(corner) \
		SKEW_BUDGET_PS=$(skew_budget_ime_top) CHECK_LIBS="$(call corner_libs,$(corner))" CHECK_SDC=constraints/ime_top/func.sdc \
		CHECK_SPEF="$(call flat_spef,$(corner))" $(TIMING_TOOL) -exit scripts/clock_skew.tcl >> $(CHECK_DIR)/ime_top/skew_hierarchy.log 2>&1 || status=1;) \
	grep -h "clock skew\|FAIL" $(CHECK_DIR)/ime_top/skew_hierarchy.log; test -z "$$status" && $(no_empty_match) $(CHECK_DIR)/ime_top/skew_hierarchy.log && test $$(grep -c "^pass: clock skew" $(CHECK_DIR)/ime_top/skew_hierarchy.log) -eq $(words $(SKEW_CORNERS))

TIMING_MODES := func shift capture mbist
TIMING_CORNERS := SS FF

# the port budgets count from the reference registers that the top's sign-off chose, read from its effective
# constraints of each mode and corner: the constraints' own choice, made on the flat design, falls on a partition's
# register and moved the budgets by 38 ps (run top-eco-10)
FLAT_SDC_DIR ?= $(TOP_SIGNOFF_DIR)/timing

check-flat-timing:
	$(call same_layout,ime_top)
	$(call same_layout,ime_channel)
	$(call write_netlists,$(flat_netlists))
	rm -rf $(CHECK_DIR)/flat
	mkdir -p $(CHECK_DIR)/flat
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
		CHECK_NETLISTS="$(flat_netlists)" CHECK_TOP=ime_top CHECK_LIBS="$(call corner_libs,$(corner))" \
		CHECK_SPEF="$(call flat_spef,$(corner))" CHECK_SDC=$(FLAT_SDC_DIR)/$(mode)/$(corner)/effective.sdc CHECK_SDC_NS=1 \
		$(TIMING_TOOL) -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat/$(mode)_$(corner).log 2>&1 || status=1;)) \
	grep -h "worst setup\|FAIL" $(CHECK_DIR)/flat/*.log; test -z "$$status" && $(no_empty_match) $(CHECK_DIR)/flat/*.log && \
		test $$(cat $(CHECK_DIR)/flat/*.log | grep -c "^pass: flat timing") -eq $(words $(foreach mode,$(TIMING_MODES),$(TIMING_CORNERS)))

checks: $(addprefix check-scan-,$(LEVELS)) $(addprefix check-reset-,$(LEVELS)) check-mbist-ime_top \
	$(addprefix check-slvt-,$(LEVELS)) $(addprefix check-skew-,$(LEVELS)) check-skew-hierarchy check-flat-timing

# the top's design rule markers against the memory macros inside its partitions, from the top's last whole sign-off
# the sign-off sets aside markers within a black box's pins only for the top's own instances
TOP_SIGNOFF_DIR ?= build/signoff/ime_top
nested_drc = python3 scripts/check_nested_macros_drc.py $(TOP_SIGNOFF_DIR)/report.json $(1) $(TOP_ECO_RESULTS)/6_final.def \
	$(CHANNEL_RESULTS)/6_final.def build/ime_channel/abstract/ime_channel.lef $(CHANNEL_MACRO_LEFS)

check-drc-nested-ime_top:
	mkdir -p $(CHECK_DIR)/ime_top
	$(call same_layout,ime_top)
	$(call same_layout,ime_channel)
	$(call nested_drc,$(TOP_SIGNOFF_DIR)/drc/violations.txt)
	awk '$$1 == "M4.W.3" && !moved { $$2 += 60; $$4 += 60; moved = 1 } { print }' $(TOP_SIGNOFF_DIR)/drc/violations.txt \
		> $(CHECK_DIR)/ime_top/violations_moved.txt
	@echo "one marker moved 60 um east, off the macros:"
	! $(call nested_drc,$(CHECK_DIR)/ime_top/violations_moved.txt)

# unit benches, one for each file list, the top being the list's name with _tb added once
UNIT_LISTS ?= tests/unit
UNIT_DIR ?= build/unit
UNIT_TIMEOUT ?= 300
UNIT_BENCHES = $(basename $(notdir $(wildcard $(UNIT_LISTS)/*.f)))

# the reset synchronizer instantiates kit cells, so every bench gets the kit's models as libraries
# a library file fills in only the modules that no list defines, so a bench's own cell model still wins
UNIT_CELL_FILES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)

.PHONY: unit-tests
unit-tests:
	@test -n "$(UNIT_BENCHES)" || { echo "no unit benches in $(UNIT_LISTS)"; false; }
	@test -n "$(UNIT_CELL_FILES)" || { echo "no cell models in $(CELL_MODELS)"; false; }
	@rm -rf $(UNIT_DIR)
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
		log=$(UNIT_DIR)/$$bench/sim.log; \
		mkdir -p $(UNIT_DIR)/$$bench; \
		top=$${bench%_tb}_tb; \
		start=$$(date +%s%N); \
		timeout $(UNIT_TIMEOUT) $(POPPY) sim -f $(UNIT_LISTS)/$$bench.f --top $$top --seed $(SIM_SEED) \
			--threads 1 --build-threads 1 $(addprefix -v ,$(UNIT_CELL_FILES)) > $$log 2>&1; \
		status=$$?; \
		time=$$(( ($$(date +%s%N) - start) / 10000000 )); \
		if test $$status -eq 0 && grep -q "^BENCH PASS" $$log && ! grep -q -E "BENCH FAIL|^ERROR|^FATAL|: error:" $$log; then \
			verdict=PASS; \
		else \
			verdict="FAIL (exit $$status)"; \
			failed="$$failed $$bench"; \
		fi; \
		printf "%-16s %-14s %d.%02d s\n" $$bench "$$verdict" $$((time / 100)) $$((time % 100)); \
	done; \
	for bench in $$failed; do \
		echo "=== end of $(UNIT_DIR)/$$bench/sim.log"; \
		tail -n 10 $(UNIT_DIR)/$$bench/sim.log; \
	done; \
	test -z "$$failed" || { echo "failed benches:$$failed"; false; }

# the macro models' faults: armed runs must pass the unit bench, and a bit or row outside the macro must stop the run
FAULT_DIR ?= build/checks/fault_models
FAULT_PASS_RUNS := \
	"+mbist_fault=u_ram +mbist_fault_bit=127 +mbist_fault_value=1 +mbist_couple=u_regfile +mbist_couple_bit=63 +mbist_couple_row=127" \
	"+mbist_fault=u_regfile +mbist_fault_bit=0 +mbist_couple=u_tags +mbist_couple_bit=27 +mbist_couple_row=63" \
	"+mbist_couple=u_ram +mbist_couple_bit=5"
FAULT_STOP_RUNS := \
	"+mbist_fault=u_tags +mbist_fault_bit=28" \
	"+mbist_fault=u_ram +mbist_fault_value=2" \
	"+mbist_couple=u_ram +mbist_couple_row=0" \
	"+mbist_couple=u_regfile +mbist_couple_row=128"

.PHONY: check-fault-models
check-fault-models:
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@failed=0; index=0; \
	fault_run() { \
		expected=$$1; args=$$2; index=$$((index + 1)); \
		log=$(FAULT_DIR)/run$$index.log; \
		echo "$$args" > $$log.args; \
		timeout $(UNIT_TIMEOUT) $(POPPY) sim -f tests/unit/ime_fault_models.f --top ime_fault_models_tb --seed $(SIM_SEED) \
			--threads 1 --build-threads 1 $$args > $$log 2>&1; \
		status=$$?; \
		if test $$expected = pass; then \
			test $$status -eq 0 && grep -q "^BENCH PASS" $$log && ! grep -q -E "BENCH FAIL|^ERROR|^FATAL|: error:" $$log; \
		else \
			test $$status -ne 0 && grep -q "lies outside" $$log && ! grep -q "^BENCH PASS" $$log; \
		fi; \
		if test $$? -eq 0; then verdict=ok; else verdict=WRONG; failed=1; fi; \
		printf "%-5s %-4s exit %-3d %s\n" $$verdict $$expected $$status "$$args"; \
	}; \
	for args in $(FAULT_PASS_RUNS); do fault_run pass "$$args"; done; \
	for args in $(FAULT_STOP_RUNS); do fault_run stop "$$args"; done; \
	test $$failed -eq 0 || { echo "a fault run ended otherwise than expected (logs in $(FAULT_DIR))"; false; }
