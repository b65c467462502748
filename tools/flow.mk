# tool commands for the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
# scripts read it from the environment too, so the default must reach them
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

RTL_FILES := rtl/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the partition's views for the top's synthesis: the abstract once it is written, else the stand-in from global placement
CHANNEL_LEF ?= $(firstword $(wildcard build/ime_channel/abstract/ime_channel.lef build/ime_channel/standin/ime_channel.lef))
CHANNEL_LIB ?= $(firstword $(wildcard build/ime_channel/abstract/*slow*.lib build/ime_channel/standin/ime_channel.lib))
CHANNEL_LIB_FAST ?= $(firstword $(wildcard build/ime_channel/abstract/*fast*.lib build/ime_channel/standin/ime_channel.lib))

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
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
	$(level_vars_$(1))

# the top places the partition from the same views that its synthesis read
level_vars_ime_top = CHANNEL_LEF=$(abspath $(CHANNEL_LEF)) CHANNEL_LIB=$(abspath $(CHANNEL_LIB)) \
	CHANNEL_LIB_FAST=$(abspath $(CHANNEL_LIB_FAST))
level_libs_ime_top = $(CHANNEL_LIB)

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
	PLACED_SDC=constraints/$*/flow.sdc PLACED_LIBS="$(STD_LIBS) $(MACRO_LIBS) $(level_libs_$*)" \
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

# sign-off runs, with the cores shared out so that CI can run them side by side
# coverage only at the top: the partition runs the same bench on the same RTL
# five cores at the top let the coverage build start beside the bench's, since a wide run starts once one core is free
signoff_checks_ime_channel := lock,design,bench
signoff_checks_ime_top := lock,design,bench,coverage
signoff_cores_ime_channel := 3
signoff_cores_ime_top := 5

$(addprefix signoff-design-,$(LEVELS)): signoff-design-%:
	$(SIGNOFF) run signoff/$*.toml --only $(signoff_checks_$*) -j $(signoff_cores_$*) --out build/signoff-ci/$*

# mutants once, at the top, for the same reason
signoff-mutants-ime_top:
	$(SIGNOFF) run signoff/ime_top.toml --only lock,mutants -j 4 --out build/signoff-ci/ime_top-mutants

early-ime_channel: build/ime_channel/flow/placed.done
	$(SIGNOFF) run signoff/ime_channel.toml --early build/ime_channel/flow/placed.def -j 4

early-ime_top: build/ime_top/synth/netlist.done
	$(SIGNOFF) run signoff/ime_top.toml --early build/ime_top/synth/ime_top.v -j 4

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

# partition back end, one stage a target; the stock flow keeps a database for each step and redoes only what is older
CHANNEL_RESULTS := $(call flow_results,ime_channel)
CHANNEL_LOGS := $(call flow_logs,ime_channel)

.PHONY: $(foreach stage,cts grt route final,$(addprefix $(stage)-,$(LEVELS)))

# they start from the checked placement as it stands, and do not remake it
$(addprefix cts-,$(LEVELS)): cts-%:
	test -f build/$*/flow/placed.done
	$(call flow_make,$*) cts
	grep -h "worst slack\|^tns\|skew" $(call flow_logs,$*)/4_1_cts.log | tail -8

$(addprefix grt-,$(LEVELS)): grt-%: cts-%
	$(call flow_make,$*) grt
	grep -ih "overflow" $(call flow_logs,$*)/5_1_grt.log | tail -4

$(addprefix route-,$(LEVELS)): route-%: grt-%
	$(call flow_make,$*) route
	grep -h "Number of violations\|Total wire length" $(call flow_logs,$*)/5_2_route.log | tail -3

$(addprefix final-,$(LEVELS)): final-%: route-%
	$(call flow_make,$*) finish

# hold repair on the routed top against sign-off's own parasitics and reference pins, in a flow variant of its own
# sign-off judges the layout before the repair (variant base) to give them; its slack check may fail there
TOP_ECO := build/ime_top/eco
TOP_RESULTS := $(call flow_results,ime_top)
TOP_ECO_RESULTS := $(call flow_work,ime_top)/results/asap7/ime_top/eco
eco_libs = $(call corner_libs,$(1)) $(abspath $(CHANNEL_ABSTRACT))/ime_channel_$(2).lib

# the repair's constraints from one sign-off run's effective constraints of the functional mode
eco_sdc = python3 scripts/eco_sdc.py $(1)/timing/func/SS/effective.sdc $(1)/timing/func/FF/effective.sdc

$(TOP_ECO)/eco.sdc: $(TOP_RESULTS)/6_final.odb scripts/eco_sdc.py
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	$(SIGNOFF) run signoff/ime_top.toml -D layout=base --only corners,parasitics,slack -j 4 --out $(TOP_ECO)/signoff > $(TOP_ECO)/signoff.log 2>&1 || true
	$(call eco_sdc,$(TOP_ECO)/signoff) > $@.new
	mv $@.new $@

.PHONY: eco-ime_top
eco_run = $(call flow_make,ime_top) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/ime_top/eco.tcl) \
	ECO_DIR=$(abspath $(TOP_ECO)) ECO_SDC=$(abspath $(TOP_ECO))/$(2) ECO_WINDOW_SETUP=0.020 ECO_PAD_CELL=BUFx2_ASAP7_75t_SL ECO_PAD_MIN_SETUP=0.020 \
	ECO_OUTPUT_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_SLOW_LIBS="$(call eco_libs,SS,slow)" ECO_FAST_LIBS="$(call eco_libs,FF,fast)" \
	ECO_SPEF_SLOW=$(abspath $(TOP_ECO))/$(1)/parasitics/SS.spef ECO_SPEF_FAST=$(abspath $(TOP_ECO))/$(1)/parasitics/FF.spef
eco_finish = test -f $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	for sdc in 5_route 6_1_fill 6_final; do cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/$$sdc.sdc; done && \
	$(call flow_make,ime_top) FLOW_VARIANT=eco do-6_report && $(call flow_make,ime_top) FLOW_VARIANT=eco do-gds

# each touch-up pass reads sign-off's parasitics and constraints of the layout before it and repairs only what they
# still show: the first pass sees its own new wires by estimate alone, and its station balance moves the registers
# that sign-off picks as the ports' reference to the mean clock arrival, so each layout gets the constraints of its
# own sign-off run (run top-eco-31). Every reroute in the crowded stations' regions can draw a detour over a
# partition, so the passes stop at the first layout whose sign-off timing reports are clean (scripts/eco_clean.py):
# a third pass on a clean layout left 4 slew pins and 24 ps of setup (run top-eco-35)
ECO_TOUCH_UPS := first second third
eco_touch_up = test -f $(TOP_ECO)/clean || { \
	( $(SIGNOFF) run signoff/ime_top.toml --only corners,parasitics -j 4 --out $(TOP_ECO)/$(1) > $(TOP_ECO)/$(1).log 2>&1 || true ) && \
	test -f $(TOP_ECO)/$(1)/parasitics/SS.spef -a -f $(TOP_ECO)/$(1)/parasitics/FF.spef && \
	{ python3 scripts/eco_clean.py $(TOP_ECO)/$(1) > $(TOP_ECO)/$(1).clean.txt && touch $(TOP_ECO)/clean || { test $$? -eq 1 && \
	$(call eco_sdc,$(TOP_ECO)/$(1)) > $(TOP_ECO)/$(1).sdc && \
	mv $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO)/$(1).odb && \
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	$(call eco_run,$(1),$(1).sdc) RUN_LOG_NAME_STEM=eco_touch_up_$(1) ECO_INPUT_ODB=$(abspath $(TOP_ECO))/$(1).odb ECO_TOUCH_UP=1 \
		ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=0.005 ECO_SETUP_MARGIN=0.005 ECO_SLEW_LIMIT=0.320 ECO_UPSIZE_MARGIN=10 && \
	$(eco_finish); }; }; }

eco-ime_top: $(TOP_ECO)/eco.sdc
	rm -rf $(TOP_ECO_RESULTS) $(addprefix $(TOP_ECO)/,$(ECO_TOUCH_UPS))
	rm -f $(TOP_ECO)/clean $(foreach pass,$(ECO_TOUCH_UPS),$(TOP_ECO)/$(pass).sdc $(TOP_ECO)/$(pass).odb $(TOP_ECO)/$(pass).log \
		$(TOP_ECO)/$(pass).clean.txt $(call flow_work,ime_top)/logs/asap7/ime_top/eco/eco_touch_up_$(pass).log)
	mkdir -p $(TOP_ECO_RESULTS)
	$(call eco_run,signoff,eco.sdc) RUN_LOG_NAME_STEM=eco ECO_INPUT_ODB=$(TOP_RESULTS)/6_final.odb \
		ECO_SLEW_MARGIN=30 ECO_HOLD_MARGIN=0.005 ECO_SETUP_MARGIN=0.020
	$(eco_finish)
	$(foreach pass,$(ECO_TOUCH_UPS),$(call eco_touch_up,$(pass)) && ) true
	for log in eco $(addprefix eco_touch_up_,$(ECO_TOUCH_UPS)); do test ! -f $(call flow_work,ime_top)/logs/asap7/ime_top/eco/$$log.log || \
		grep -h "worst slack\|^eco:\|Number of violations" $(call flow_work,ime_top)/logs/asap7/ime_top/eco/$$log.log | tail -8; done
	tail -n 1 $(TOP_ECO)/*.clean.txt

# hand-off views, one session a corner, from the constraints without input drivers
# each corner's Liberty comes from corner_libs in tools/checks.mk
CHANNEL_ABSTRACT := build/ime_channel/abstract
LIB_CORNER_slow := SS
LIB_CORNER_typ := TT
LIB_CORNER_fast := FF

.PHONY: abstract-ime_channel
abstract-ime_channel: $(foreach corner,slow typ fast,$(CHANNEL_ABSTRACT)/ime_channel_$(corner).lib)
	cp $(CHANNEL_RESULTS)/6_final.v $(CHANNEL_ABSTRACT)/ime_channel.v

# the slow session also writes the abstract, the netlist's constraints and its parasitics
$(CHANNEL_ABSTRACT)/ime_channel_%.lib: $(CHANNEL_RESULTS)/6_final.odb tools/channel_views.tcl constraints/ime_channel/flow.sdc constraints/ime_channel/common.sdc
	mkdir -p $(CHANNEL_ABSTRACT)
	FINAL_ODB=$(CHANNEL_RESULTS)/6_final.odb VIEWS_SDC=constraints/ime_channel/flow.sdc IME_VIEWS=1 \
	VIEWS_DIR=$(CHANNEL_ABSTRACT) VIEWS_CORNER=$* RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	VIEWS_LIBS="$(call corner_libs,$(LIB_CORNER_$*))" \
		$(LAYPNR) -exit tools/channel_views.tcl > $(CHANNEL_ABSTRACT)/$*.log 2>&1 || { tail -20 $(CHANNEL_ABSTRACT)/$*.log; exit 1; }

# timing of the placed top by placement estimates, in the flow's mode and the functional one
# they read the placed database even where the placed checks fail, so that the misses can be seen
TOP_PLACED = $(call flow_results,ime_top)/3_3_place_gp.odb
TOP_LIBS = $(STD_LIBS) $(MACRO_LIBS) $(CHANNEL_LIB)

build/ime_top/flow/timing.done: $(TOP_PLACED) tools/placed_timing.tcl
	mkdir -p build/ime_top/flow/timing
	for mode in flow func; do \
		PLACED_ODB=$(TOP_PLACED) PLACED_SDC=constraints/ime_top/$$mode.sdc PLACED_LIBS="$(TOP_LIBS)" \
		TIMING_REPORT=build/ime_top/flow/timing/$$mode \
			$(LAYPNR) -exit tools/placed_timing.tcl > build/ime_top/flow/timing/$$mode.log 2>&1 || exit 1; \
		grep -h "^worst\|^tns" build/ime_top/flow/timing/$$mode.log | sed "s/^/$$mode: /"; \
	done
	touch $@

# global route of the legalized placement, for overflow and wire estimates by layer
build/ime_top/groute/routed.done: $(TOP_PLACED) tools/global_route_check.tcl
	mkdir -p build/ime_top/groute
	PLACED_ODB=$(TOP_PLACED) PLACED_SDC=constraints/ime_top/func.sdc PLACED_LIBS="$(TOP_LIBS)" ROUTE_DIR=build/ime_top/groute \
		$(LAYPNR) -threads $(NUM_CORES) -exit tools/global_route_check.tcl > build/ime_top/groute/groute.log 2>&1 \
		|| { tail -20 build/ime_top/groute/groute.log; exit 1; }
	grep -h "GRT-0096\|^Total\|^worst\|^tns" build/ime_top/groute/groute.log | tail -12
	touch $@

# early IR drop of the placed top's grid, each partition one sink, from the same bump array as the sign-off's sources
IR_SUPPLY_V := 0.70
build/ime_top/ir/estimate.done: $(TOP_PLACED) build/ime_top/flow/placed.done scripts/ir_estimate.tcl scripts/bump_sources.py
	rm -rf build/ime_top/ir
	mkdir -p build/ime_top/ir
	python3 scripts/bump_sources.py build/ime_top/flow/placed.def --supply $(IR_SUPPLY_V) --bump-files build/ime_top/ir
	IR_DB=$(TOP_PLACED) IR_OUT=build/ime_top/ir IR_BUMPS_DIR=build/ime_top/ir IR_SUPPLY_V=$(IR_SUPPLY_V) \
		$(LAYPNR) -exit scripts/ir_estimate.tcl > build/ime_top/ir/estimate.log 2>&1 || { tail -20 build/ime_top/ir/estimate.log; exit 1; }
	grep -h "^ir estimate" build/ime_top/ir/estimate.log
	touch $@

ir-estimate-ime_top: build/ime_top/ir/estimate.done

timing-placed-ime_top: build/ime_top/flow/timing.done

groute-ime_top: build/ime_top/groute/routed.done

.PHONY: timing-placed-ime_top groute-ime_top signoff-mutants-ime_top ir-estimate-ime_top

# pictures of the partition, placed and routed
OPENROAD ?= openroad
# the partition's memory macros as it was built with them, the staging macro from its run-time copy
CHANNEL_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/ime_channel/views/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
channel_image = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_LEFS="$(CHANNEL_MACRO_LEFS)" IMAGE_DEF=$(1) IMAGE_PNG=$(2) \
	IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init tools/layout_image.tcl > $(2:.png=.log) 2>&1

.PHONY: images-ime_channel
images-ime_channel: doc/images/ime_channel.png doc/images/ime_channel_placed.png

doc/images/ime_channel.png: $(CHANNEL_RESULTS)/6_final.def tools/layout_image.tcl
	mkdir -p doc/images build/ime_channel/images
	$(call channel_image,$<,build/ime_channel/images/routed.png)
	cp build/ime_channel/images/routed.png $@

doc/images/ime_channel_placed.png: build/ime_channel/flow/placed.def tools/layout_image.tcl
	mkdir -p doc/images build/ime_channel/images
	$(call channel_image,$<,build/ime_channel/images/placed.png)
	cp build/ime_channel/images/placed.png $@

# the floorplan check on the placed top, with the partition's chain length from its stitch report
CHANNEL_CHAIN_LENGTH = $(shell awk '/^chain [0-9]+ length/ {print $$4; exit}' $(call flow_work,ime_channel)/reports/asap7/ime_channel/base/scan_chains.rpt)

check-floorplan-ime_top: $(TOP_PLACED)
	CHECK_DB=$(TOP_PLACED) CHECK_CONFIG=flow/ime_top/config.mk CHECK_PARTITION_CHAIN=$(CHANNEL_CHAIN_LENGTH) \
		$(LAYPNR) -exit $(FLOORPLAN_CHECK)

.PHONY: check-floorplan-ime_top

# picture of the top, the strip cut into four pieces stacked west to east
TOP_IMAGE_PIECES := 4

# the routed top after its hold repair
TOP_FINAL_DEF := $(TOP_ECO_RESULTS)/6_final.def

doc/images/ime_top.png: $(TOP_FINAL_DEF) scripts/layout_image.tcl scripts/stack_image.py
	mkdir -p build/ime_top/image doc/images
	IMAGE_CHANNEL_LEF=$(CHANNEL_LEF) IMAGE_DEF=$< IMAGE_PIECES=$(TOP_IMAGE_PIECES) IMAGE_WIDTH=1800 IMAGE_DIR=build/ime_top/image \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit scripts/layout_image.tcl > build/ime_top/image/image.log 2>&1
	python3 scripts/stack_image.py $@ 12 $(foreach piece,$(shell seq 0 $$(($(TOP_IMAGE_PIECES) - 1))),build/ime_top/image/piece_$(piece).ppm)

image-ime_top: doc/images/ime_top.png

.PHONY: image-ime_top
