# Supply ECO on the routed top

# The ECO reads the top's routed database from $(BUILD)/evr_top and writes into its own folder, on the
# partition as the flow built it: the partition's hot spots are left (runs/ir_eco.rst), so its grid
# and views stay as they are. The flow's final step then fills and checks the result.
ECO_TOP := $(BUILD)/evr_top_eco
ECO_SCRIPTS := eco/common.tcl flow/common.tcl flow/late_stages.tcl flow/settings.tcl

eco_env = $(call layout_env,$(1)) LEVEL_DIR=$(2) START_DIR=$(BUILD)/$(1)
eco_stage = $(call eco_env,$(1),$(2)) $(3) $(RUN_LAYOUT) -log $(2)/$(4).log $(5)

.PHONY: eco eco-top
.SECONDARY: $(ECO_TOP)/5_2_detail_route.odb $(ECO_TOP)/6_final.odb

eco: eco-top

eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/6_final_fast.rpt

# Supply shapes and the rerouted nets, in passes until no rerouted net comes beside a kept wire:
# $(call eco_passes,level,folder,script)
ECO_PASSES := 8
eco_passes = rm -f $(2)/eco_restless_nets.txt $(2)/5_2_detail_route.odb; \
	for pass in $$(seq $(ECO_PASSES)); do \
		echo "$(1): supply ECO, pass $$pass"; \
		$(call eco_stage,$(1),$(2),,eco_$$pass,$(3)) || exit 1; \
		test -f $(2)/5_2_detail_route.odb && exit 0; \
	done; \
	echo "$(1): rerouted nets still came beside kept wires after $(ECO_PASSES) passes"; exit 1


# Supply shapes and the rerouted nets, then fill, checks and timing as in the flow's final step
$(ECO_TOP)/5_2_detail_route.odb: $(BUILD)/evr_top/6_final.odb eco/evr_top.tcl $(ECO_SCRIPTS) $(PARTITION_LEF)
	mkdir -p $(@D)
	$(call eco_passes,evr_top,$(@D),eco/evr_top.tcl)

$(BUILD)/%_eco/6_final.odb: $(BUILD)/%_eco/5_2_detail_route.odb flow/final.tcl
	$(call eco_stage,$*,$(@D),,6_final,flow/final.tcl)
	grep -Eq "^Checker violations +0$$" $(@D)/6_final.rpt || { echo "$*: router violations after the ECO"; exit 1; }
	grep -Eq "^Antenna violations +0$$" $(@D)/6_final.rpt || { echo "$*: antenna violations after the ECO"; exit 1; }

$(BUILD)/%_eco/6_final_fast.rpt: $(BUILD)/%_eco/6_final.odb flow/corner_timing.tcl
	$(call eco_stage,$*,$(@D),STAGE=6_final CORNER=fast,6_final_fast,flow/corner_timing.tcl)

# Stream as the final.gds rule does, with the partition as the flow built it
eco_lefs_evr_top := $(macro_lefs_evr_top)
eco_layouts_evr_top := $(macro_layouts_evr_top)

$(ECO_TOP)/final.gds: $(BUILD)/evr_partition/final.gds

$(BUILD)/%_eco/final.gds: $(BUILD)/%_eco/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(@D)/final.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(eco_lefs_$*) \
		--reference-dir $(realpath $(@D)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$* -rd in_def=$(realpath $(@D))/6_final.def \
		-rd in_files="$(KIT_REFERENCE)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(eco_layouts_$*)" \
		-rd seal_file= -rd out_file=$(realpath $(@D))/final.gds -rd tech_file=$(@D)/final.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/final_gds.log
	cp $(@D)/6_final.def $(@D)/final.def

# Goals of the ECO's sign-off from the start's whole run: every slack figure, the clock skew and the peak
.PHONY: eco-goals
eco-goals:
	python3 scripts/eco_goals.py --start $(BUILD)/signoff/evr_top/report.json --config signoff/evr_top_eco.toml
