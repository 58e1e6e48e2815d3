# Power of a layout stage at the workload run

# make stage-power STAGE=5_1_global_route estimates both levels of that stage at the typical corner,
# from the databases in STAGE_SOURCE, into $(BUILD)/stage_power/STAGE. The top's folder can be named
# apart (POWER_TOP_SOURCE), as for a top after its supply ECO. The target reads the databases and
# never builds them.
STAGE ?= 4_cts
STAGE_SOURCE ?= $(BUILD)
POWER_PARTITION_SOURCE ?= $(STAGE_SOURCE)/evr_partition
POWER_TOP_SOURCE ?= $(STAGE_SOURCE)/evr_top
STAGE_POWER ?= $(BUILD)/stage_power/$(STAGE)
POWER_PERIOD ?= 7.6
POWER_PARTITION_SCOPE ?= u_partition0
power_source_evr_partition = $(POWER_PARTITION_SOURCE)
power_source_evr_top = $(POWER_TOP_SOURCE)

# Cells are counted as sign-off's power engine counts them. POWER_CELL_LIB set to the kit's typical
# Liberty gives the router's own reading, which is lower by the flip-flops' clock pins.
POWER_CELL_LIB ?= $(BUILD)/stage_power/sg13g2_stdcell_typ_full_input.lib
KIT_TYPICAL_CELLS := $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

power_env = LEVEL=$(1) LEVEL_DIR=$(power_source_$(1)) SDC=constraints/$(1).sdc THREADS=$(THREADS) \
	PARTITION_LIB=$(POWER_PARTITION_SOURCE)/evr_partition_slow.lib PARTITION_LEF=$(POWER_PARTITION_SOURCE)/evr_partition.lef \
	STAGE=$(STAGE) CORE_CLOCK_PERIOD=$(POWER_PERIOD)

.PHONY: stage-power FORCE

$(BUILD)/stage_power/sg13g2_stdcell_typ_full_input.lib: $(KIT_TYPICAL_CELLS) scripts/power_liberty.py
	mkdir -p $(@D)
	python3 scripts/power_liberty.py $< $@

# Write each netlist afresh and keep the old file where nothing changed, so that the same layout is
# not simulated twice
$(STAGE_POWER)/%.v: FORCE
	test -f $(power_source_$*)/$(STAGE).odb || { echo "stage-power: $(power_source_$*)/$(STAGE).odb is missing"; exit 1; }
	mkdir -p $(@D)
	$(call power_env,$*) NETLIST_FILE=$@.new $(RUN_LAYOUT) -log $(@D)/$*_netlist.log flow/write_netlist.tcl > /dev/null
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The locked bench's workload run on the stage netlists, with the activity of every net in the design
$(STAGE_POWER)/workload.saif: $(STAGE_POWER)/evr_partition.v $(STAGE_POWER)/evr_top.v $(DELAYED_CELLS) \
		$(wildcard tb/evr_tb*.sv tb/evr_tb*.svh rtl/*.vh)
	$(if $(SIM_ACTIVITY),,$(error stage-power: tools/tools.mk defines no SIM_ACTIVITY))
	@echo "stage-power: workload run on the $(STAGE) netlists"
	start=$$SECONDS; \
	$(call run_check,$(STAGE_POWER)/workload.log,BENCH PASS,$(call gate_models,$(one_port_memory)) \
		$(STAGE_POWER)/evr_partition.v $(STAGE_POWER)/evr_top.v +incdir+tb +incdir+rtl tb/evr_tb.sv \
		--top evr_tb --seed 1 +test=workload +period_ns=$(POWER_PERIOD) $(call SIM_ACTIVITY,$@,evr_tb.dut)) || exit 1; \
	echo "stage-power: workload run took $$((SECONDS - start)) s"

# The partition first, because the top counts each of its instances at the partition's figure
stage-power: $(STAGE_POWER)/workload.saif $(POWER_CELL_LIB)
	start=$$SECONDS; \
	$(call power_env,evr_partition) POWER_DIR=$(STAGE_POWER) POWER_CELL_LIB=$(POWER_CELL_LIB) \
		ACTIVITY_FILE=$< ACTIVITY_SCOPE=evr_tb/dut/$(POWER_PARTITION_SCOPE) \
		$(RUN_LAYOUT) -log $(STAGE_POWER)/evr_partition_power.log scripts/stage_power.tcl > /dev/null; \
	$(call power_env,evr_top) POWER_DIR=$(STAGE_POWER) POWER_CELL_LIB=$(POWER_CELL_LIB) \
		ACTIVITY_FILE=$< ACTIVITY_SCOPE=evr_tb/dut PARTITION_POWER=$(STAGE_POWER)/evr_partition.power \
		$(RUN_LAYOUT) -log $(STAGE_POWER)/evr_top_power.log scripts/stage_power.tcl > /dev/null; \
	echo "stage-power: power of both levels took $$((SECONDS - start)) s"
	@cat $(STAGE_POWER)/evr_partition.line $(STAGE_POWER)/evr_top.line
