# tool commands for the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

RTL_FILES := rtl/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the partition's views for the top's synthesis: the abstract once it is written, else the stand-in from global placement
CHANNEL_LEF ?= $(firstword $(wildcard build/ime_channel/abstract/ime_channel.lef build/ime_channel/standin/ime_channel.lef))
CHANNEL_LIB ?= $(firstword $(wildcard build/ime_channel/abstract/*slow*.lib build/ime_channel/standin/ime_channel.lib))

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STD_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)

synth_dir = build/$(1)/synth
flow_work = $(abspath build/$(1)/flow)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_logs = $(call flow_work,$(1))/logs/asap7/$(1)/base

# stamps of finished steps stay, so make does not redo them
.SECONDARY:

# synthesis, from a copy of the RTL that the equivalence check reads too
synth_rtl = $(addprefix $(call synth_dir,$(1))/rtl/,$(notdir $(RTL_FILES)))

build/%/synth/netlist.done: tools/synth.tcl $(RTL_FILES) constraints/%/flow.sdc constraints/%/common.sdc
	rm -rf $(call synth_dir,$*)/rtl
	mkdir -p $(call synth_dir,$*)/rtl
	cp $(RTL_FILES) $(call synth_dir,$*)/rtl/
	CHANNEL_LIB=$(CHANNEL_LIB) CHANNEL_LEF=$(CHANNEL_LEF) $(GATESYN) tools/synth.tcl $* $(call synth_dir,$*) $(call synth_rtl,$*) > $(call synth_dir,$*)/synth.log 2>&1 || { tail -20 $(call synth_dir,$*)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|SDC-002" $(call synth_dir,$*)/synth.log || true
	grep -o "is met with [0-9]* ps\|is missed by [0-9]* ps" $(call synth_dir,$*)/synth.log | head -1 \
		| awk '{print "estimate_slack_ps", ($$2 == "met" ? $$4 : -$$4)}' >> $(call synth_dir,$*)/summary.txt
	cat $(call synth_dir,$*)/summary.txt
	touch $@

# the stock flow from the synthesized netlist, with -o so that make does not synthesize again
# synthesis flattens with a dot, so the scan enable is u_scan_clear.scan_shift_en in the netlist
flow_vars = DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(call flow_work,$(1)) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(abspath $(call synth_dir,$(1))/$(1).v) \
	IME_FLOW_SDC=$(abspath constraints/$(1)/flow.sdc) \
	NUM_CORES=$(NUM_CORES) \
	ASAP7_USE_VT="RVT LVT SLVT" \
	SCAN_ENABLE_NET=u_scan_clear.scan_shift_en \
	POST_SYNTH_TCL=$(abspath tools/keep_scan_enable.tcl) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(call flow_vars,$(1)) \
	-o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

build/%/flow/netlist.copied: build/%/synth/netlist.done
	mkdir -p $(call flow_results,$*) $(call flow_logs,$*)
	cp $(call synth_dir,$*)/$*.v $(call flow_results,$*)/1_2_yosys.v
	cp constraints/$*/flow.sdc $(call flow_results,$*)/1_2_yosys.sdc
	rm -f $(call flow_results,$*)/1_synth.odb
	touch $@

build/%/flow/placed.done: build/%/flow/netlist.copied
	$(call flow_make,$*) 3_3_place_gp
	PLACED_ODB=$(call flow_results,$*)/3_3_place_gp.odb PLACED_DEF=$(abspath build/$*/flow/placed.def) \
	PLACED_SDC=constraints/$*/flow.sdc PLACED_LIBS="$(STD_LIBS) $(MACRO_LIBS)" \
		$(LAYPNR) -exit tools/check_placed.tcl 2>&1 | tee build/$*/flow/check_placed.log
	! grep -E "STA-[0-9]+\].*(not found|does nothing)" build/$*/flow/check_placed.log $(call flow_logs,$*)/1_synth.log $(call flow_logs,$*)/2_1_floorplan.log
	grep -q "^placed checks passed" build/$*/flow/check_placed.log
	touch $@

# stand-in views of the placed partition, written without the input drivers
build/ime_channel/standin/views.done: build/ime_channel/flow/placed.done
	mkdir -p build/ime_channel/standin
	PLACED_ODB=$(call flow_results,ime_channel)/3_3_place_gp.odb PLACED_SDC=constraints/ime_channel/flow.sdc IME_VIEWS=1 \
	STANDIN_DIR=build/ime_channel/standin PLACED_LIBS="$(STD_LIBS) $(MACRO_LIBS)" \
		$(LAYPNR) -exit tools/standin_views.tcl > build/ime_channel/standin/views.log 2>&1
	touch $@

# equivalence of the placed netlist with the RTL
# the checker refuses paths through a link, so it runs in the real folder with its inputs one folder down
equiv_dir = $(realpath build)/$(1)/equiv

build/%/equiv/passed: build/%/flow/placed.done
	rm -rf $(call equiv_dir,$*)
	mkdir -p $(call equiv_dir,$*)/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(call equiv_dir,$*)/in/ref.findings -o $(call equiv_dir,$*)/in/ref.v $(call synth_rtl,$*) > $(call equiv_dir,$*)/ref.log 2>&1
	PLACED_ODB=$(call flow_results,$*)/3_3_place_gp.odb PLACED_NETLIST=$(call equiv_dir,$*)/in/placed_full.v \
		$(LAYPNR) -exit tools/write_netlist.tcl > $(call equiv_dir,$*)/write_netlist.log 2>&1
	python3 tools/drop_output.py scan_out $(call equiv_dir,$*)/in/placed_full.v $(call equiv_dir,$*)/in/placed.v
	cp -r $(call synth_dir,$*)/stages $(call equiv_dir,$*)/in/stages
	python3 tools/eqcheck_job.py $* $(call equiv_dir,$*) $(STD_LIBS) $(MACRO_LIBS)
	cd $(call equiv_dir,$*) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 $(call equiv_dir,$*)/eqcheck.log; exit $$status
	touch $@

# sign-off runs
$(addprefix signoff-design-,$(LEVELS)): signoff-design-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff-ci/$*

early-ime_channel: build/ime_channel/flow/placed.done
	$(SIGNOFF) run signoff/ime_channel.toml --early build/ime_channel/flow/placed.def

early-ime_top: build/ime_top/synth/netlist.done
	$(SIGNOFF) run signoff/ime_top.toml --early build/ime_top/synth/ime_top.v

$(addprefix validate-,$(LEVELS)): validate-%:
	$(SIGNOFF) validate signoff/$*.toml

# the floorplan check on the placed partition
FLOORPLAN_CHECK := $(wildcard scripts/check_floorplan.tcl)

check-floorplan: build/ime_channel/flow/placed.done
ifeq ($(FLOORPLAN_CHECK),)
	@echo "no scripts/check_floorplan.* to run"; exit 1
else
	CHECK_DB=$(call flow_results,ime_channel)/3_3_place_gp.odb CHECK_CONFIG=flow/ime_channel/config.mk \
		$(LAYPNR) -exit $(FLOORPLAN_CHECK)
endif
