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

# Goals of the ECO's sign-off from the start's whole run: every slack figure, the clock skew and the peak.
# The new straps and the rerouted nets move slacks by femtoseconds either way: on the 131.6 MHz base
# the setup slack rose by 0.25 ps at the slow corner and fell by 0.038 ps at the fast one, so each
# slack may fall by at most 1 ps.
ECO_SLACK_ALLOWANCE := 0.001
.PHONY: eco-goals
eco-goals:
	python3 scripts/eco_goals.py --start $(BUILD)/signoff/evr_top/report.json --config signoff/evr_top_eco.toml \
		--slack-allowance $(ECO_SLACK_ALLOWANCE)

# Goals of revision 2 from the supply ECO's whole run, its start. Rerouting around the changed pins,
# the load of tap buffers on base nets and the coupling of the new wires cost up to 0.114 ns of setup
# in the flow's report (runs/metal_eco.rst, runs 40 to 52) and 0.039 ns at sign-off once critical nets
# took the nearest taps (run 59), so each slack may fall by at most 0.15 ns, never below zero.
REV2_SLACK_ALLOWANCE := 0.15
# The new wires couple to the clock nets, 9 leaf nets are rerouted, and the 20 used spare flip-flops
# join the timed sinks: the level's skew rose by 0.042 ns at sign-off while the ECO rerouted clock
# trunks, and by 0.007 ns with them held. Its 202 spares draw current (0.002 to 0.007 mV more drop).
# These may rise by at most this much.
REV2_SKEW_ALLOWANCE := 0.05
REV2_DROP_ALLOWANCE := 0.02
.PHONY: rev2-goals
rev2-goals:
	python3 scripts/eco_goals.py --start $(BUILD)/signoff/evr_top_eco/report.json --config signoff/evr_top_rev2.toml \
		--slack-allowance $(REV2_SLACK_ALLOWANCE) --skew-allowance $(REV2_SKEW_ALLOWANCE) --drop-allowance $(REV2_DROP_ALLOWANCE)

# Revision 2 of the top in metal alone, on the supply ECO's database. The patch changes a copy of the
# RTL and bench; the copy is synthesized for the equivalence check, and the script maps the changed
# logic on to the spare and revision cells of the base.
REV2 := $(BUILD)/evr_top_rev2
REV2_SOURCES := $(REV2)/src
REV2_PATCH := eco/evr_top_rev2.patch
REV2_SCRIPTS := eco/evr_top_rev2.tcl eco/evr_top_rev2_logic.tcl flow/common.tcl flow/late_stages.tcl flow/settings.tcl \
	constraints/evr_top_rev2.sdc
REV2_SDC := constraints/evr_top_rev2.sdc
rev2_stage = $(call eco_stage,evr_top,$(REV2),SDC=$(REV2_SDC) $(1),$(2),$(3))

.PHONY: rev2 rev2-sources
.SECONDARY: $(REV2)/5_2_detail_route.odb $(REV2)/6_final.odb

rev2: $(REV2)/final.gds $(REV2)/6_final_fast.rpt $(REV2)/synth.v

rev2-sources: $(REV2_SOURCES)/design.json

# Patched copy of the RTL and bench, with a design description that points at it
$(REV2_SOURCES)/design.json: $(REV2_PATCH) design.json $(RTL) $(wildcard tb/*)
	rm -rf $(REV2_SOURCES)
	mkdir -p $(REV2_SOURCES)
	cp -r rtl tb $(REV2_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(REV2_SOURCES) < $(REV2_PATCH)
	sed -E 's#"(rtl|tb)([/"])#"$(REV2_SOURCES)/\1\2#' design.json > $@
	! grep -Eq '"(rtl|tb)[/"]' $@

$(REV2)/synth.v: $(REV2_SOURCES)/design.json constraints/evr_top.sdc tools/synth.tcl $(PARTITION_LIB) $(PARTITION_LEF)
	$(call SYNTHESIZE,evr_top,constraints/evr_top.sdc,$(@D),evr_partition,$(PARTITION_LIB),$(PARTITION_LEF),$(REV2_SOURCES)/rtl)

# Spares and revision cells wired, and the touched nets routed again
$(REV2)/5_2_detail_route.odb: $(ECO_TOP)/6_final.odb $(REV2_SCRIPTS) $(PARTITION_LEF)
	mkdir -p $(@D)
	$(call eco_stage,evr_top,$(@D),START_DIR=$(ECO_TOP),rev2,eco/evr_top_rev2.tcl)

# The flow's final step finds the fill in place and adds none
$(REV2)/6_final.odb: $(REV2)/5_2_detail_route.odb flow/final.tcl
	$(call rev2_stage,,6_final,flow/final.tcl)
	grep -Eq "^Checker violations +0$$" $(@D)/6_final.rpt || { echo "rev2: router violations"; exit 1; }
	grep -Eq "^Antenna violations +0$$" $(@D)/6_final.rpt || { echo "rev2: antenna violations"; exit 1; }

$(REV2)/6_final_fast.rpt: $(REV2)/6_final.odb flow/corner_timing.tcl
	$(call rev2_stage,STAGE=6_final CORNER=fast,6_final_fast,flow/corner_timing.tcl)

$(REV2)/final.gds: $(REV2)/6_final.odb $(BUILD)/evr_partition/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(@D)/final.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(eco_lefs_evr_top) \
		--reference-dir $(realpath $(@D)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=evr_top -rd in_def=$(realpath $(@D))/6_final.def \
		-rd in_files="$(KIT_REFERENCE)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(eco_layouts_evr_top)" \
		-rd seal_file= -rd out_file=$(realpath $(@D))/final.gds -rd tech_file=$(@D)/final.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/final_gds.log
	cp $(@D)/6_final.def $(@D)/final.def

# Revision 2's final netlist for the simulation checks, written afresh from its database
REV2_NETLIST := $(SIMULATION_CHECKS)/evr_top_rev2/$(SIMULATION_STAGE).v

.PHONY: rev2-netlist bist-final-rev2
rev2-netlist:
	test -f $(REV2)/$(SIMULATION_STAGE).odb || { echo "rev2-netlist: $(REV2)/$(SIMULATION_STAGE).odb is missing, run make rev2"; exit 1; }
	mkdir -p $(dir $(REV2_NETLIST))
	$(call layout_env,evr_top) LEVEL_DIR=$(REV2) STAGE=$(SIMULATION_STAGE) NETLIST_FILE=$(REV2_NETLIST) \
		$(RUN_LAYOUT) -log $(dir $(REV2_NETLIST))/write_netlist.log flow/write_netlist.tcl

# Memory BIST from the TAP on revision 2's final netlist, with the patched bench
bist-final-rev2: simulation-netlists rev2-netlist $(DELAYED_CELLS) $(REV2_SOURCES)/design.json
	$(call run_check,$(SIMULATION_CHECKS)/bist_final_rev2.log,BIST PASS,$(call gate_models,$(one_port_memory)) \
		$(call final_netlist,evr_partition) $(REV2_NETLIST) +incdir+$(REV2_SOURCES)/tb $(REV2_SOURCES)/tb/bist_final_tb.sv \
		$(REV2_SOURCES)/tb/evr_tb_bind.sv --top bist_final_tb --seed 1)
