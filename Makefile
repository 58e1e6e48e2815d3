# Salalah-EVR build

# Layout scripts get LEVEL, LEVEL_DIR, NETLIST, SDC, THREADS, PARTITION_LIB and PARTITION_LEF from the environment.
# The SDC takes its mode from SIGNOFF_MODE (func, shift or mbist; func if unset), and TIMING_VIEW=1 leaves its port drivers out.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD ?= build
LEVELS := evr_partition evr_top
RTL := $(wildcard rtl/*.v rtl/*.vh)

# Partition views from its layout; top synthesis reads them where they exist, and does not wait for them
PARTITION_LIB ?= $(BUILD)/evr_partition/evr_partition_slow.lib
PARTITION_LEF ?= $(BUILD)/evr_partition/evr_partition.lef

include tools/tools.mk

.DEFAULT_GOAL := counts
.PHONY: synth-partition synth-top counts floorplan place

# Synthesis
synth-partition: $(BUILD)/evr_partition/synth.v

synth-top: $(BUILD)/evr_top/synth.v

$(BUILD)/evr_partition/synth.v: $(RTL) constraints/evr_partition.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call SYNTHESIZE,evr_partition,constraints/evr_partition.sdc,$(@D))

# The top is synthesized against the placed partition's timing view, so a new
# partition layout synthesizes the top again
$(BUILD)/evr_top/synth.v: $(RTL) constraints/evr_top.sdc tools/synth.tcl $(PARTITION_LIB) $(PARTITION_LEF)
	mkdir -p $(@D)
	$(call SYNTHESIZE,evr_top,constraints/evr_top.sdc,$(@D),evr_partition,$(PARTITION_LIB),$(PARTITION_LEF))

counts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	@for level in $(LEVELS); do \
		echo "$$level"; \
		cat $(BUILD)/$$level/synth_counts.txt; \
		echo; \
	done

# Layout stages, one script each in flow/, partition first. Each stage writes its database and
# a DEF into the level's folder; the top needs the partition's abstract and timing views.
OPENROAD ?= openroad
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl flow/settings_%.tcl $(wildcard tools/hooks/*.tcl)
CORNERS := slow typ fast
layout_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc \
	THREADS=$(THREADS) PARTITION_LIB=$(PARTITION_LIB) PARTITION_LEF=$(PARTITION_LEF)
run_stage = $(call layout_env,$(1)) $(2) $(RUN_LAYOUT) -log $(BUILD)/$(1)/$(3).log flow/$(4).tcl

.PHONY: views pictures check-floorplan test-check-floorplan merge-path
.SECONDARY: $(foreach level,$(LEVELS),$(foreach stage,2_1_floorplan 2_2_scan_swap 2_floorplan 3_1_scan_stitch 3_place 3_2_spares,$(BUILD)/$(level)/$(stage).odb))

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb $(BUILD)/$(level)/3_place.png)

views: $(PARTITION_LEF) $(foreach corner,$(CORNERS),$(BUILD)/evr_partition/evr_partition_$(corner).lib)

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.png)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call run_stage,$*,,2_1_floorplan,floorplan)

$(BUILD)/evr_top/2_1_floorplan.odb: $(PARTITION_LEF) $(PARTITION_LIB)

$(BUILD)/%/2_2_scan_swap.odb: $(BUILD)/%/2_1_floorplan.odb flow/scan.tcl $(LAYOUT_COMMON)
	$(call run_stage,$*,SCAN_STEP=swap,2_2_scan_swap,scan)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_2_scan_swap.odb flow/power_grid.tcl flow/supply_taps.tcl $(LAYOUT_COMMON)
	$(call run_stage,$*,,2_3_power_grid,power_grid)

$(BUILD)/%/3_1_scan_stitch.odb: $(BUILD)/%/2_floorplan.odb flow/scan.tcl $(LAYOUT_COMMON)
	$(call run_stage,$*,SCAN_STEP=stitch,3_1_scan_stitch,scan)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_scan_stitch.odb flow/place.tcl constraints/%.sdc $(LAYOUT_COMMON)
	$(call run_stage,$*,,3_place,place)

$(BUILD)/%/3_2_spares.odb: $(BUILD)/%/3_place.odb flow/spares.tcl $(LAYOUT_COMMON)
	$(call run_stage,$*,,3_2_spares,spares)

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/save_image.tcl
	$(call layout_env,$*) STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/save_image.tcl

# Clock tree, global route, detailed route and final database of each level, partition first. Each
# stage times both corners in one session; the fast corner is reported once more in a session of its own.
LATE_COMMON := $(LAYOUT_COMMON) flow/late_stages.tcl
LATE_STAGES := 4_cts 5_1_global_route 5_2_detail_route 6_final
late_targets = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(1).odb $(BUILD)/$(level)/$(1)_fast.rpt)

.PHONY: cts global-route detail-route final
.SECONDARY: $(foreach level,$(LEVELS),$(foreach stage,$(LATE_STAGES),$(BUILD)/$(level)/$(stage).odb))

cts: $(call late_targets,4_cts)

global-route: $(call late_targets,5_1_global_route)

detail-route: $(call late_targets,5_2_detail_route)

final: $(call late_targets,6_final) $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/6_final.png)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_2_spares.odb flow/cts.tcl constraints/%.sdc $(LATE_COMMON)
	$(call run_stage,$*,,4_cts,cts)

# The top's tree is balanced to the insertion delay in the partition's views, and its stages time both corners
$(BUILD)/evr_top/4_cts.odb: $(foreach corner,slow fast,$(BUILD)/evr_partition/evr_partition_$(corner).lib)

$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/4_cts.odb flow/global_route.tcl $(LATE_COMMON)
	$(call run_stage,$*,,5_1_global_route,global_route)

# At the top, the second script sizes the leaf buffers of the partition clock pins on the extracted
# wires. Where the extracted wires still miss timing, the third script repairs them and routes the
# changed nets, and the last, in two rounds, buffers the slow nets that remain on late paths.
$(BUILD)/%/5_2_detail_route.odb: $(BUILD)/%/5_1_global_route.odb flow/detail_route.tcl flow/route_repair.tcl flow/route_eco.tcl $(LATE_COMMON)
	$(call run_stage,$*,,5_2_detail_route,detail_route)
	$(if $(filter evr_top,$*),$(call run_stage,$*,,5_2_clock_balance,clock_balance))
	$(call run_stage,$*,,5_2_route_repair,route_repair)
	$(call run_stage,$*,ROUTE_ECO_ROUND=1,5_2_route_eco1,route_eco)
	$(call run_stage,$*,ROUTE_ECO_ROUND=2,5_2_route_eco2,route_eco)

$(BUILD)/evr_top/5_2_detail_route.odb: flow/clock_balance.tcl

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_2_detail_route.odb flow/final.tcl $(LATE_COMMON)
	$(call run_stage,$*,,6_final,final)

$(BUILD)/evr_partition/%_fast.rpt: $(BUILD)/evr_partition/%.odb flow/corner_timing.tcl
	$(call run_stage,evr_partition,STAGE=$* CORNER=fast,$*_fast,corner_timing)

$(BUILD)/evr_top/%_fast.rpt: $(BUILD)/evr_top/%.odb flow/corner_timing.tcl
	$(call run_stage,evr_top,STAGE=$* CORNER=fast,$*_fast,corner_timing)

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/save_image.tcl
	$(call layout_env,$*) STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/save_image.tcl

# Stream the final layout with the kit's cell and memory layouts merged in, by the open flow's
# merge script. Its technology file finds the LEFs relative to the DEF's real folder. The memory's
# layout leaves its bit-cell kit cells empty, as the kit ships them, so those may stay empty.
# The top merges the partition's own final layout. Sign-off reads final.def and final.gds.
KLAYOUT ?= klayout
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REFERENCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PARTITION_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
macro_lefs_evr_partition := $(KIT_REFERENCE)/sg13g2_sram/lef/$(PARTITION_SRAM).lef
macro_layouts_evr_partition := $(KIT_REFERENCE)/sg13g2_sram/gds/$(PARTITION_SRAM).gds
macro_lefs_evr_top := $(KIT_REFERENCE)/sg13g2_sram/lef/$(TOP_SRAM).lef $(PARTITION_LEF)
macro_layouts_evr_top := $(KIT_REFERENCE)/sg13g2_sram/gds/$(TOP_SRAM).gds $(BUILD)/evr_partition/final.gds

$(BUILD)/evr_top/final.gds: $(BUILD)/evr_partition/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(@D)/final.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(macro_lefs_$*) \
		--reference-dir $(realpath $(@D)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$* -rd in_def=$(realpath $(@D))/6_final.def \
		-rd in_files="$(KIT_REFERENCE)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(macro_layouts_$*)" \
		-rd seal_file= -rd out_file=$(realpath $(@D))/final.gds -rd tech_file=$(@D)/final.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/final_gds.log
	cp $(@D)/6_final.def $(@D)/final.def

# Cross-boundary merge path at the top, through the partitions' views
merge-path: $(BUILD)/evr_top/merge_path.rpt

$(BUILD)/evr_top/merge_path.rpt: $(BUILD)/evr_top/3_place.odb flow/report_merge_path.tcl
	$(call run_stage,evr_top,,merge_path,report_merge_path)

# Failing setup paths of a stage at the slow corner, grouped by the units that they start and end in
# (build/LEVEL/STAGE_path_groups.rpt): make path-groups PATH_STAGE=3_place
PATH_STAGE ?= 3_place
.PHONY: path-groups
path-groups:
	for level in $(LEVELS); do \
		test -f $(BUILD)/$$level/$(PATH_STAGE).odb || { echo "no $(BUILD)/$$level/$(PATH_STAGE).odb"; exit 1; }; \
		$(call layout_env,$$level) STAGE=$(PATH_STAGE) $(RUN_LAYOUT) -log $(BUILD)/$$level/$(PATH_STAGE)_path_groups.log \
			scripts/path_groups.tcl > /dev/null; \
		cat $(BUILD)/$$level/$(PATH_STAGE)_path_groups.rpt; \
	done

# Partition views from its final database, with the tree's latency, one session for each corner
VIEW_STAGE := 6_final
$(BUILD)/evr_partition/evr_partition_%.lib: $(BUILD)/evr_partition/$(VIEW_STAGE).odb flow/write_views.tcl constraints/evr_partition.sdc
	$(call run_stage,evr_partition,CORNER=$* VIEW_STAGE=$(VIEW_STAGE),views_$*,write_views)

$(PARTITION_LEF): $(BUILD)/evr_partition/evr_partition_slow.lib

# Hand-off of the top as integration receives it, after the supply ECO, with the partition's own views.
# HANDOFF_TOP and HANDOFF_PARTITION name the folders that they come from (final.gds, 6_final.odb and
# its SPEF files, and the partition's views). Each timing view is written in a session of its own.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP ?= $(BUILD)/evr_top_eco
HANDOFF_PARTITION ?= $(BUILD)/evr_partition
IR_MAPS_BEFORE ?= runs/ir/before
IR_MAPS_AFTER ?= runs/ir/after
MODES := func shift mbist
HANDOFF_REV2 ?= $(BUILD)/evr_top_rev2
HANDOFF_VIEWS := evr_partition evr_top evr_top_rev2
handoff_source_evr_partition = $(HANDOFF_PARTITION)
handoff_source_evr_top = $(HANDOFF_TOP)
handoff_source_evr_top_rev2 = $(HANDOFF_REV2)
handoff_level_evr_top_rev2 = evr_top
GRADE_MODES := func mbist
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib .$(corner).spef) \
	$(foreach mode,$(MODES),.$(mode).sdc) $(foreach mode,$(GRADE_MODES),.$(mode).127m5.sdc))

# Layout script on the source folder of a level or revision, with its log shown if it fails:
# $(call handoff_run,name,settings,log,script)
handoff_run = $(call layout_env,$(or $(handoff_level_$(1)),$(1))) LEVEL_DIR=$(handoff_source_$(1)) \
	PARTITION_LIB=$(HANDOFF_PARTITION)/evr_partition_slow.lib PARTITION_LEF=$(HANDOFF_PARTITION)/evr_partition.lef $(2) \
	$(RUN_LAYOUT) -log $(HANDOFF)/logs/$(1)_$(3).log flow/$(4).tcl > /dev/null \
	|| { tail -n 5 $(HANDOFF)/logs/$(1)_$(3).log; exit 1; }

# Netlist, wires of each corner and constraints of each mode of one level
handoff_level = echo "handoff: $(1) netlist, wires and constraints"; \
	$(call handoff_run,$(1),STAGE=6_final NETLIST_FILE=$(HANDOFF)/$(1)/$(1).v,netlist,write_netlist); \
	for corner in $(CORNERS); do \
		cp $(handoff_source_$(1))/6_final.$$corner.spef $(HANDOFF)/$(1)/$(1).$$corner.spef; \
	done; \
	for mode in $(MODES); do \
		$(call handoff_run,$(1),SIGNOFF_MODE=$$mode VIEW_STAGE=6_final SDC_FILE=$(HANDOFF)/$(1)/$(1).$$mode.sdc,sdc_$$mode,write_constraints); \
	done; \
	for mode in $(GRADE_MODES); do \
		$(call handoff_run,$(1),CORE_CLOCK_PERIOD=$(GRADE_PERIOD) SIGNOFF_MODE=$$mode VIEW_STAGE=6_final SDC_FILE=$(HANDOFF)/$(1)/$(1).$$mode.127m5.sdc,sdc_$${mode}_127m5,write_constraints); \
	done

# PNG maps of one folder, which must hold some: $(call copy_ir_maps,folder,name)
copy_ir_maps = maps=$$(ls $(1)/*.png 2>/dev/null || true); \
	test -n "$$maps" || { echo "handoff: no IR maps in $(1)"; exit 1; }; \
	mkdir -p $(HANDOFF)/evr_top/ir/$(2); \
	cp $$maps $(HANDOFF)/evr_top/ir/$(2)/

.PHONY: handoff

handoff: $(HANDOFF_PARTITION)/final.gds views $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/6_final.odb \
		$(HANDOFF_REV2)/final.gds $(HANDOFF_REV2)/6_final.odb
	@echo "handoff: base top from $(HANDOFF_TOP), revision 2 from $(HANDOFF_REV2)"
	for folder in $(HANDOFF_TOP) $(HANDOFF_REV2); do \
		for file in final.gds 6_final.odb 6_final.slow.spef 6_final.fast.spef; do \
			test -s $$folder/$$file || { echo "handoff: $$folder/$$file is missing"; exit 1; }; \
		done; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

	$(call copy_ir_maps,$(IR_MAPS_BEFORE),before)
	$(call copy_ir_maps,$(IR_MAPS_AFTER),after)

	cp $(HANDOFF_PARTITION)/final.gds $(HANDOFF)/evr_partition/evr_partition.gds
	cp $(HANDOFF_PARTITION)/evr_partition.lef $(HANDOFF)/evr_partition/evr_partition.lef
	for corner in $(CORNERS); do \
		cp $(HANDOFF_PARTITION)/evr_partition_$$corner.lib $(HANDOFF)/evr_partition/; \
	done

	for top in evr_top evr_top_rev2; do \
		source=$$(test $$top = evr_top && echo $(HANDOFF_TOP) || echo $(HANDOFF_REV2)); \
		cp $$source/final.gds $(HANDOFF)/$$top/$$top.gds; \
	done
	for corner in $(CORNERS); do \
		echo "handoff: evr_top timing view, $$corner"; \
		$(call handoff_run,evr_top,CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(HANDOFF)/evr_top,views_$$corner,write_views); \
		echo "handoff: evr_top_rev2 timing view, $$corner"; \
		$(call handoff_run,evr_top_rev2,CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(HANDOFF)/evr_top_rev2,rev2_views_$$corner,write_views); \
	done
	for corner in $(CORNERS); do \
		mv $(HANDOFF)/evr_top_rev2/evr_top_$$corner.lib $(HANDOFF)/evr_top_rev2/evr_top_rev2_$$corner.lib; \
	done
	mv $(HANDOFF)/evr_top_rev2/evr_top.lef $(HANDOFF)/evr_top_rev2/evr_top_rev2.lef

	$(foreach view,$(HANDOFF_VIEWS),$(call handoff_level,$(view));)

	for file in $(foreach view,$(HANDOFF_VIEWS),$(call handoff_files,$(view))); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	# The abstracts must agree but for the antenna areas of pins whose nets the ECO routed anew
	diff <(grep -v 'ANTENNA' $(HANDOFF)/evr_top/evr_top.lef) <(grep -v 'ANTENNA' $(HANDOFF)/evr_top_rev2/evr_top_rev2.lef) > /dev/null \
		|| { echo "handoff: the abstracts of the base and revision 2 differ"; exit 1; }
	echo "handoff: the abstracts of the base and revision 2 agree; antenna lines differing: \
$$(diff $(HANDOFF)/evr_top/evr_top.lef $(HANDOFF)/evr_top_rev2/evr_top_rev2.lef | grep -c '^<' || true)"
	cd $(HANDOFF) && find $(HANDOFF_VIEWS) -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files of both levels and both revisions in $(HANDOFF)"

# Floorplan and scan targets held against the placed layouts
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb)
	for level in $(LEVELS); do \
		$(call layout_env,$$level) $(RUN_LAYOUT) -log $(BUILD)/$$level/check_floorplan.log scripts/check_floorplan.tcl; \
	done

# The check must pass the miniature partition, find each of the four faults in its copy, and find
# the real partition's memories without their Metal5 straps
CHECK_CASE := tests/cases/check_floorplan
check_case = LEVEL=evr_partition LEVEL_DIR=$(BUILD)/check_case SETTINGS=$(CHECK_CASE)/settings.tcl DEF=$(CHECK_CASE)/$(1).def KIT_LEF=1 \
	$(RUN_LAYOUT) -log $(BUILD)/check_case/$(1).log scripts/check_floorplan.tcl

test-check-floorplan: $(BUILD)/evr_partition/3_place.odb
	mkdir -p $(BUILD)/check_case
	$(call check_case,good)
	if $(call check_case,bad); then echo "check_floorplan passed the faulty case"; exit 1; fi
	for miss in "MISS keep-out" "MISS orientation" "MISS pins-hit1" "MISS chains: unbalanced"; do \
		grep -q "$$miss" $(BUILD)/check_case/bad.log || { echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	$(call layout_env,evr_partition) DEF=$(BUILD)/evr_partition/3_place.def FAULTY_DEF=$(BUILD)/check_case/no_straps.def \
		$(RUN_LAYOUT) -log $(BUILD)/check_case/strip_straps.log $(CHECK_CASE)/strip_straps.tcl
	if $(call layout_env,evr_partition) DEF=$(BUILD)/check_case/no_straps.def \
		$(RUN_LAYOUT) -log $(BUILD)/check_case/no_straps.log scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed the partition without its Metal5 straps"; exit 1; fi
	grep -q "MISS grid" $(BUILD)/check_case/no_straps.log || { echo "check_floorplan missed: MISS grid"; exit 1; }
	@echo "check_floorplan: passes the good case and finds the four faults of the bad one"

# Sign-off checks
SIGNOFF ?= signoff
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: function early ci

function:
	$(SIGNOFF) run signoff/evr_partition.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/evr_partition.function
	$(SIGNOFF) run signoff/evr_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/evr_top.function

early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb) views
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/3_place.def --out $(BUILD)/signoff/$$level.early; \
	done

# Equivalence of the last layout stage with the RTL, at both levels
EQUIVALENCE_STAGE ?= 5_2_detail_route
EQUIVALENCE := $(BUILD)/equivalence

.PHONY: equivalence test-equivalence
.SECONDARY: $(foreach level,$(LEVELS),$(EQUIVALENCE)/$(level)/$(EQUIVALENCE_STAGE).v)

$(EQUIVALENCE)/%/$(EQUIVALENCE_STAGE).v: $(BUILD)/%/$(EQUIVALENCE_STAGE).odb flow/write_netlist.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(call layout_env,$*) STAGE=$(EQUIVALENCE_STAGE) NETLIST_FILE=$@ $(RUN_LAYOUT) -log $(@D)/write_netlist.log flow/write_netlist.tcl

include tools/equivalence.mk

equivalence: $(foreach level,$(LEVELS),$(call equivalence_inputs,$(level)))
	for level in $(LEVELS); do \
		echo "equivalence: $$level at $(EQUIVALENCE_STAGE) against the RTL"; \
		$(call PROVE_EQUIVALENCE,$(EQUIVALENCE)/$$level); \
	done
	@echo "equivalence: $(EQUIVALENCE_STAGE) equals the RTL at both levels"

# The faulty copy of each level has its first sg13g2_nand2_1 turned into sg13g2_nor2_1, which
# has the same pins, so exactly one gate computes another function.
test-equivalence: $(foreach level,$(LEVELS),$(call equivalence_inputs,$(level)))
	for level in $(LEVELS); do \
		good=$(EQUIVALENCE)/$$level; \
		faulty=$(EQUIVALENCE)/faulty_$$level; \
		mkdir -p $$faulty/in; \
		cp $$good/job.yaml $$faulty/; \
		cp $$good/in/ref.v $$good/in/ref.v.boxes $$faulty/in/; \
		awk '!done && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' $$good/in/net.v > $$faulty/in/net.v; \
		changed=$$(diff $$good/in/net.v $$faulty/in/net.v | grep -c '^>' || true); \
		test "$$changed" = 1 || { echo "test-equivalence: the edit changed $$changed lines of $$level"; exit 1; }; \
		echo "test-equivalence: $$level with one NAND turned into a NOR"; \
		$(call REFUTE_EQUIVALENCE,$$faulty); \
	done
	@echo "test-equivalence: the check finds the changed gate at both levels"

# Router violations and negative slack after detailed routing fail, unless signoff/pending lists them
.PHONY: route-gate test-route-gate

route_gate_level = --level $(1) $(BUILD)/$(1)/5_2_detail_route.rpt $(BUILD)/$(1)/5_2_detail_route_fast.rpt

route-gate: detail-route
	python3 scripts/check_route.py --pending signoff/pending $(foreach level,$(LEVELS),$(call route_gate_level,$(level)))

test-route-gate:
	if python3 scripts/check_route.py --pending tests/cases/route_gate/pending \
		--level evr_top tests/cases/route_gate/stage.rpt tests/cases/route_gate/fast.rpt; then \
		echo "test-route-gate: the gate passed the faulty reports"; exit 1; fi
	@echo "test-route-gate: the gate fails the faulty reports"

# The RTL testbench from random start states
.PHONY: random-start test-random-start

random-start:
	BUILD=$(BUILD) sh tb/random_start.sh

# A copy of the sources whose event buffer loses the reset of its tail flag must fail from random starts
RANDOM_START_FAULT := $(BUILD)/random_start_fault

# Each faulty copy of the RTL must fail the bench run that measures what it breaks
.PHONY: test-bench-faults
test-bench-faults:
	BUILD=$(BUILD) sh tests/cases/bench_faults/faults.sh

test-random-start:
	rm -rf $(RANDOM_START_FAULT)
	mkdir -p $(RANDOM_START_FAULT)
	cp -r rtl tb tests $(RANDOM_START_FAULT)/
	sed -i '0,/tail_valid <= 1.b0;/s///' $(RANDOM_START_FAULT)/rtl/evr_event_buffer.v
	! diff -q rtl/evr_event_buffer.v $(RANDOM_START_FAULT)/rtl/evr_event_buffer.v > /dev/null
	if (cd $(RANDOM_START_FAULT) && BUILD=build TESTS="smoke bursts slots" sh tb/random_start.sh); then \
		echo "test-random-start: the runs passed an event buffer without reset"; exit 1; fi
	@echo "test-random-start: the runs from random starts find the event buffer without reset"

# Asynchronous resets that reach logic or ports of another clock domain, found in the RTL
RESET_CROSSINGS := $(BUILD)/reset_crossings
RESET_CROSSINGS_CASE := tests/cases/reset_crossings

.PHONY: reset-crossings test-reset-crossings

reset-crossings:
	python3 scripts/reset_crossings.py scripts/reset_crossings.toml --work $(RESET_CROSSINGS)/evr_top

# The faulty design holds one of each finding: a register reset by the other domain, a register
# that follows the other domain's reset through logic, and an event port cleared at once
test-reset-crossings:
	mkdir -p $(RESET_CROSSINGS)
	if python3 scripts/reset_crossings.py $(RESET_CROSSINGS_CASE)/crossed_resets.toml --work $(RESET_CROSSINGS)/case \
		> $(RESET_CROSSINGS)/case.log 2>&1; then \
		echo "test-reset-crossings: the check passed the faulty design"; exit 1; fi
	for message in 'open_b (clk_b) is reset asynchronously by reset_a of clk_a' \
		'taken_b (clk_b) follows the asynchronous reset of busy_a (clk_a)' \
		'port word_valid_a changes with the asynchronous reset of word_valid_a'; do \
		grep -F "RESET CROSSING: $$message" $(RESET_CROSSINGS)/case.log || { echo "test-reset-crossings: no finding '$$message'"; exit 1; }; \
	done
	! grep -F level_sync_b $(RESET_CROSSINGS)/case.log
	@echo "test-reset-crossings: the check finds the three crossings and passes the synchronizer"

# Everything that runs on each landing. The partition is routed and finished first, because the
# top is synthesized and its tree balanced against the partition's final views. The BIST checks
# run in a make of their own once both final databases stand, since they only read them.
ci: function random-start test-random-start test-bench-faults reset-crossings test-reset-crossings pictures detail-route route-gate test-route-gate check-floorplan test-check-floorplan early merge-path equivalence test-equivalence test-spares rev2-sources \
		$(BUILD)/evr_partition/6_final.odb $(BUILD)/evr_top/6_final.odb
	$(MAKE) --no-print-directory bist-final test-bist-final
	@echo "ci: function checks, reset crossings, layout through detailed routing, floorplan check, early sign-off and equivalence passed at both levels, revision 2's patch applies, and memory BIST passes on the final netlists and rejects its faulty inputs"

# Whole sign-off of every level, partition first, on layouts rebuilt from this checkout
.PHONY: signoff

# The project's own checks follow, and read the sign-off IR results. Every part runs, and the
# target fails at the end if any part failed.
OWN_SIMULATION_CHECKS := scan-shift reset-check bist-final test-scan-shift test-reset-check test-bist-final

# Sign-off of both levels, of the top's supply ECO and of revision 2 on it, then the project's checks
# on the layouts before the ECO, and its timing, clock and IR checks on each ECO. Revision 2's BIST
# runs on its final netlist too. SIGNOFF_OPTIONS=--record renews runs/signoff.csv.
SIGNOFF_OPTIONS ?=
SIGNOFF_CONFIGS := evr_partition evr_top evr_top_eco evr_top_rev2
ECO_CHECKS := flat-timing clock-insertion clock-slew ir-instances ir-maps current-density

signoff: final views merge-path check-floorplan equivalence eco rev2
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml --out $(BUILD)/signoff/$$config $(SIGNOFF_OPTIONS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks $(OWN_SIMULATION_CHECKS) bist-final-rev2 || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) TOP_SUFFIX=_eco CHECKS=$(BUILD)/checks_eco || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) TOP_SUFFIX=_rev2 CHECKS=$(BUILD)/checks_rev2 || status=1; \
	exit $$status

# The release bars at every level and ECO configuration, on the layouts that make signoff built
.PHONY: release
release:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml --out $(BUILD)/signoff/$$config.release --release || status=1; \
	done; \
	exit $$status

# The 127.5 MHz grade on the same layouts: sign-off's timing group of every configuration with the
# core clock at 7.843 ns, from a design file of that period, each run in its own folder
GRADE_PERIOD := 7.843
GRADE_FOLDER := $(BUILD)/grade_127m5
grade_design_evr_partition := designs/evr_partition.json
grade_design_evr_top := design.json
grade_design_evr_top_eco := design.json
grade_design_evr_top_rev2 := $(BUILD)/evr_top_rev2/src/design.json
.PHONY: grade-timing
grade-timing:
	mkdir -p $(GRADE_FOLDER)
	status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),\
	python3 scripts/grade_design.py $(grade_design_$(config)) $(GRADE_PERIOD) $(GRADE_FOLDER)/$(config).json || status=1; \
	CORE_CLOCK_PERIOD=$(GRADE_PERIOD) $(SIGNOFF) run signoff/$(config).toml --only timing \
		-D design_file=$(GRADE_FOLDER)/$(config).json --out $(GRADE_FOLDER)/$(config) || status=1;) \
	exit $$status

# The README's picture: the top as handed off, drawn small
.PHONY: readme-picture
readme-picture: $(HANDOFF_TOP)/6_final.odb
	$(call layout_env,evr_top) LEVEL_DIR=$(HANDOFF_TOP) STAGE=6_final IMAGE_WIDTH=700 IMAGE_FILE=doc/layout.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/save_image.tcl

include scripts/simulation_checks.mk
include scripts/layout_checks.mk
include scripts/supply_checks.mk
include scripts/power_checks.mk
include scripts/stage_power.mk
include eco/eco.mk
