# Equivalence of layout netlists with the RTL

# Sources of the reference
# Point this at a copy of the sources that built the layout where rtl/ has moved on since.
EQUIVALENCE_RTL_DIR ?= rtl

# Libraries of the reference and the check, macros last
EQUIVALENCE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBRARIES := $(EQUIVALENCE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(EQUIVALENCE_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIVALENCE_BUDGET ?= 900
equivalence_boxes_evr_top := evr_partition
equivalence_comma := ,
equivalence_nothing :=
equivalence_space := $(equivalence_nothing) $(equivalence_nothing)
equivalence_library_list := $(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(EQUIVALENCE_LIBRARIES)))

# Files that the check of one level reads
equivalence_inputs = $(addprefix $(EQUIVALENCE)/$(1)/,job.yaml in/ref.v in/net.v)

# Write the reference from the RTL on every run, since the source folder can change between runs.
# The scan outputs go from the reference and from the netlist copy, because the RTL ties
# them to 0 and the layout drives them from its chains.
.PHONY: equivalence-sources
$(EQUIVALENCE)/%/in/ref.v: equivalence-sources
	mkdir -p $(@D)
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) $(addprefix --blackbox ,$(equivalence_boxes_$*)) \
		--remove-port scan_out --findings $(@D)/ref.findings --threads $(THREADS) \
		-I $(EQUIVALENCE_RTL_DIR) -y $(EQUIVALENCE_RTL_DIR) -o $@ $(EQUIVALENCE_RTL_DIR)/$*.v \
		2>&1 | tee $(EQUIVALENCE)/$*/ref.log

# Copy the layout netlist without the scan outputs
$(EQUIVALENCE)/%/in/net.v: $(EQUIVALENCE)/%/$(EQUIVALENCE_STAGE).v tools/remove_ports.py
	mkdir -p $(@D)
	python3 tools/remove_ports.py $< $@ scan_out

# Fill in the job of the level
$(EQUIVALENCE)/%/job.yaml: tools/eqcheck_%.yaml tools/equivalence.mk
	mkdir -p $(@D)
	sed -e 's|@LIBRARIES@|$(equivalence_library_list)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' $< > $@

# Run the job in a folder: $(call PROVE_EQUIVALENCE,folder)
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real path of the folder and reads in/ below it. Only exit 0 passes, and an undecided
# answer (exit 2) fails like a difference.
PROVE_EQUIVALENCE = (cd "$$(cd $(1) && pwd -P)" && $(RUN_EQUIVALENCE) job.yaml 2>&1 | tee eqcheck.out | grep -F 'Verdict:')

# Run the job on a faulty copy: $(call REFUTE_EQUIVALENCE,folder)
# Only exit 1, a difference found, shows that the fault was seen. An undecided answer or a
# refused job shows nothing, so they fail the test.
REFUTE_EQUIVALENCE = (cd "$$(cd $(1) && pwd -P)" && status=0 \
	&& { $(RUN_EQUIVALENCE) job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	&& grep -F 'Verdict:' eqcheck.out \
	&& { test $$status -eq 1 || { echo "equivalence: exit $$status in $(1), where 1 (not equivalent) is required"; exit 1; }; })
