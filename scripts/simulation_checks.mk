# Simulation checks on the final netlists

# The checks read the final databases and the scan reports of a finished layout and
# never build them, so a missing or stale layout must be rebuilt with make final first.
SIMULATION_CHECKS ?= $(BUILD)/simcheck
SIMULATION_STAGE := 6_final
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog
DELAYED_CELLS := $(SIMULATION_CHECKS)/models/sg13g2_stdcell.v
one_port_memory := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Kit models, with the single-port memory core given by the caller, so that a test can put a faulty one in place
gate_models = +define+FUNCTIONAL $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(DELAYED_CELLS) \
	$(1) $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Netlists of each level, the top with its partition
final_netlist = $(SIMULATION_CHECKS)/$(1)/$(SIMULATION_STAGE).v
netlists_evr_partition := $(call final_netlist,evr_partition)
netlists_evr_top := $(call final_netlist,evr_partition) $(call final_netlist,evr_top)
netlists_evr_top_rev2 = $(call final_netlist,evr_partition) $(REV2_NETLIST)
level_define_evr_partition :=
level_define_evr_top := +define+TOP_LEVEL

# Memory read data registers need no reset. The register file's read data have none, so that
# a core reset cannot change them under the AXI slave, and they are only seen with a response.
UNRESET_REGISTERS := u_sram/\w*read_data_reg|u_regs/response_data

.PHONY: simulation-netlists scan-shift reset-check bist-final test-scan-shift test-reset-check test-bist-final

# Write the final netlists afresh from the databases, which takes a second
simulation-netlists:
	for level in $(LEVELS); do \
		test -f $(BUILD)/$$level/$(SIMULATION_STAGE).odb || { echo "simulation checks: $(BUILD)/$$level/$(SIMULATION_STAGE).odb is missing, run make final"; exit 1; }; \
		mkdir -p $(SIMULATION_CHECKS)/$$level; \
		$(call layout_env,$$level) STAGE=$(SIMULATION_STAGE) NETLIST_FILE=$(call final_netlist,$$level) \
			$(RUN_LAYOUT) -log $(SIMULATION_CHECKS)/$$level/write_netlist.log flow/write_netlist.tcl; \
	done

$(DELAYED_CELLS): scripts/delayed_cell_models.py
	mkdir -p $(@D)
	python3 scripts/delayed_cell_models.py $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# Run a check and require its pass line: $(call run_check,log,pass line,simulator arguments)
run_check = $(RUN_SIM) $(GATE_SIM_OPTIONS) $(3) 2>&1 | tee $(1) && grep -q '$(2)' $(1)

# Run a check on a faulty input and require a failure with a message: $(call refute_check,log,message,simulator arguments)
refute_check = if $(RUN_SIM) $(GATE_SIM_OPTIONS) $(3) > $(1) 2>&1; then \
		echo "$(1): the check passed a faulty input"; exit 1; \
	fi; \
	grep -F -- '$(2)' $(1) || { echo "$(1): the check failed without '$(2)'"; exit 1; }

# Scan shift through every chain
scan_reports_evr_partition = +chains=$(BUILD)/evr_partition/scan_chains.rpt
scan_reports_evr_top = +chains=$(BUILD)/evr_top/scan_chains.rpt +partition_chains=$(BUILD)/evr_partition/scan_chains.rpt
scan_arguments = $(level_define_$(1)) $(call gate_models,$(one_port_memory)) $(2) tb/scan_shift_tb.sv \
	--top scan_shift_tb --seed 1 $(scan_reports_$(1))

# Revision 2 shifts with the base's chain reports, because the ECO keeps every chain as it is
scan-shift: simulation-netlists rev2-netlist $(DELAYED_CELLS)
	@echo "scan-shift: evr_partition"
	$(call run_check,$(SIMULATION_CHECKS)/scan_shift_evr_partition.log,SCAN PASS,$(call scan_arguments,evr_partition,$(netlists_evr_partition)))
	@echo "scan-shift: evr_top"
	$(call run_check,$(SIMULATION_CHECKS)/scan_shift_evr_top.log,SCAN PASS,$(call scan_arguments,evr_top,$(netlists_evr_top)))
	@echo "scan-shift: evr_top_rev2"
	$(call run_check,$(SIMULATION_CHECKS)/scan_shift_evr_top_rev2.log,SCAN PASS,$(call scan_arguments,evr_top,$(netlists_evr_top_rev2)))

# Reset from an unknown state
register_scopes_evr_partition := --netlist $(call final_netlist,evr_partition) --scope 0:dut
register_scopes_evr_top := --netlist $(call final_netlist,evr_top) --netlist $(call final_netlist,evr_partition) \
	--scope 0:dut $(foreach partition,0 1 2 3,--scope 1:dut.u_partition$(partition))
reset_arguments = $(level_define_$(1)) +incdir+$(SIMULATION_CHECKS)/reset_$(1) $(call gate_models,$(one_port_memory)) \
	$(2) tb/reset_check_tb.sv --top reset_check_tb --seed 1

$(SIMULATION_CHECKS)/reset_%/registers.svh: simulation-netlists scripts/register_checks.py
	mkdir -p $(@D)
	python3 scripts/register_checks.py $(register_scopes_$*) --skip '$(UNRESET_REGISTERS)' --output $@

reset-check: $(foreach level,$(LEVELS),$(SIMULATION_CHECKS)/reset_$(level)/registers.svh) $(DELAYED_CELLS)
	@echo "reset-check: evr_partition"
	$(call run_check,$(SIMULATION_CHECKS)/reset_check_evr_partition.log,RESET PASS,$(call reset_arguments,evr_partition,$(netlists_evr_partition)))
	@echo "reset-check: evr_top"
	$(call run_check,$(SIMULATION_CHECKS)/reset_check_evr_top.log,RESET PASS,$(call reset_arguments,evr_top,$(netlists_evr_top)))

# Memory BIST from the TAP, at the top, with the memory watchers bound to the macros
# by the bind files: $(call bist_arguments,single-port core model,netlists,bind files)
BIST_BINDS := tb/evr_tb_bind.sv
bist_arguments = $(call gate_models,$(1)) $(2) +incdir+tb tb/bist_final_tb.sv $(3) --top bist_final_tb --seed 1

bist-final: simulation-netlists $(DELAYED_CELLS)
	$(call run_check,$(SIMULATION_CHECKS)/bist_final.log,BIST PASS,$(call bist_arguments,$(one_port_memory),$(netlists_evr_top),$(BIST_BINDS)))

# Faulty inputs, each derived from the real netlists or models at run time
FAULTS := $(SIMULATION_CHECKS)/faults
SCAN_CASE := tests/cases/scan_shift
RESET_CASE := tests/cases/reset_check
BIST_CASE := tests/cases/bist_final

# A partition chain that skips one register is one shorter than its report, and two
# swapped scan inputs of a partition put each marker in the other chain.
test-scan-shift: simulation-netlists $(DELAYED_CELLS)
	mkdir -p $(FAULTS)/scan_short $(FAULTS)/scan_swapped
	python3 $(SCAN_CASE)/skip_register.py $(call final_netlist,evr_partition) $(FAULTS)/scan_short/evr_partition.v \
		$(BUILD)/evr_partition/scan_chains.rpt 2 500
	$(call refute_check,$(FAULTS)/scan_short/scan_shift.log,SCAN FAIL: chain at scan_in[2]: measured length,$(call scan_arguments,evr_partition,$(FAULTS)/scan_short/evr_partition.v))
	python3 $(SCAN_CASE)/swap_inputs.py $(call final_netlist,evr_top) $(FAULTS)/scan_swapped/evr_top.v u_partition1 1 2
	$(call refute_check,$(FAULTS)/scan_swapped/scan_shift.log,partition chain ends differ,$(call scan_arguments,evr_top,$(call final_netlist,evr_partition) $(FAULTS)/scan_swapped/evr_top.v))
	grep -F 'SCAN FAIL: chain at scan_in[5]: measured length' $(FAULTS)/scan_swapped/scan_shift.log
	@echo "test-scan-shift: the check finds a skipped register and two swapped partition inputs"

# The AXI read valid flag without its reset stays unknown while no master is ready
test-reset-check: $(SIMULATION_CHECKS)/reset_evr_top/registers.svh $(DELAYED_CELLS)
	mkdir -p $(FAULTS)/reset
	python3 $(RESET_CASE)/remove_reset.py $(call final_netlist,evr_top) $(FAULTS)/reset/evr_top.v 'u_axi_slave/s_axi_rvalid$$_DFFE_PN0P_'
	$(call refute_check,$(FAULTS)/reset/reset_check.log,RESET FAIL: s_axi_rvalid is unknown,$(call reset_arguments,evr_top,$(call final_netlist,evr_partition) $(FAULTS)/reset/evr_top.v))
	grep -F 'RESET FAIL: register dut.u_axi_slave/s_axi_rvalid' $(FAULTS)/reset/reset_check.log
	@echo "test-reset-check: the check finds the register without reset and its unknown output"

# Bit 5 of every single-port memory read stuck at zero, then one read data bit held in a
# single memory of each kind, a partition's hit buffer and a histogram bank. Then the two-port
# memories left without watchers, the single-port memories kept out of the march, and port B of
# every two-port memory kept out of it. A memory kept out returns unknown words to the compare.
# Last, the hit ready logic of each partition's second hit buffer loses its stop term at the first gate
# that takes it, which synthesis may share with the first hit buffer. The run term still closes the
# ports during the march, so they open only while the histogram is cleared after it.
test-bist-final: simulation-netlists $(DELAYED_CELLS)
	mkdir -p $(FAULTS)/bist
	python3 $(BIST_CASE)/stuck_bit.py $(one_port_memory) $(FAULTS)/bist/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	$(call refute_check,$(FAULTS)/bist/bist_final.log,BIST FAIL: bit 2 (failed) is 1 in the capture that shows done,$(call bist_arguments,$(FAULTS)/bist/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(netlists_evr_top),$(BIST_BINDS)))
	for kind in one_port two_port; do \
		$(call refute_check,$(FAULTS)/bist/stuck_$$kind.log,BIST FAIL: bit 2 (failed) is 1 in the capture that shows done,$(call bist_arguments,$(one_port_memory),$(netlists_evr_top),$(BIST_BINDS)) +stuck=$$kind); \
	done
	@echo "test-bist-final: the check finds a stuck bit in every single-port memory, in one of them and in one two-port memory"
	$(call refute_check,$(FAULTS)/bist/one_kind.log,BIST FAIL: the watchers found 8 single-port and 0 two-port memories with 8 ports,$(call bist_arguments,$(one_port_memory),$(netlists_evr_top),$(BIST_CASE)/one_kind_bind.sv))
	$(call refute_check,$(FAULTS)/bist/quiet_one_port.log,read data: partition 0 hit buffer 0: the test read at address 0,$(call bist_arguments,$(one_port_memory),$(netlists_evr_top),$(BIST_BINDS) $(BIST_CASE)/quiet_one_port.sv))
	grep -F 'saw 0 accesses and 0 whole marches' $(FAULTS)/bist/quiet_one_port.log
	$(call refute_check,$(FAULTS)/bist/quiet_two_port.log,read data: histogram bank 0 port B: the test read at address 0,$(call bist_arguments,$(one_port_memory),$(netlists_evr_top),$(BIST_BINDS) $(BIST_CASE)/quiet_two_port.sv))
	python3 $(BIST_CASE)/cut_term.py $(call final_netlist,evr_partition) $(FAULTS)/bist/evr_partition_open_port.v 'u_hit_buffer1/hit_ready$$_DFF_PN0_' stop_q
	$(call refute_check,$(FAULTS)/bist/open_port.log,BIST FAIL: hit ports,$(call bist_arguments,$(one_port_memory),$(FAULTS)/bist/evr_partition_open_port.v $(call final_netlist,evr_top),$(BIST_BINDS)))
	grep -F 'cycles after the start while the test runs, where every port is stopped' $(FAULTS)/bist/open_port.log
	@echo "test-bist-final: the check finds memories without a watcher, memories that miss the march, the unknown words they return and hit ports that open during the test"
