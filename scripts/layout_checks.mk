# Physical checks beyond sign-off

# These read the final layouts and the sign-off IR results as they stand and never build them,
# so a missing input fails its check. Reports go to $(CHECKS). TOP_SUFFIX=_eco points them at the
# top's supply ECO, its layout and its sign-off run.
CHECKS ?= $(BUILD)/checks
TOP_SUFFIX ?=
# Constraints of the top's flat timing: revision 2 has its own, which bound its new synchronizers
TOP_SDC ?= $(if $(filter _rev2,$(TOP_SUFFIX)),constraints/evr_top_rev2.sdc,constraints/evr_top.sdc)
suffix_evr_top = $(TOP_SUFFIX)
suffix_evr_partition =
CHECK_PYTHON ?= python3
INSERTION_LIMIT := 5.1
SKEW_LIMIT := 0.7
IR_LIMIT_MV := 24
IR_POWER_SCALE := 1.25
PARTITION_INSTANCES := u_partition0 u_partition1 u_partition2 u_partition3
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_SOURCES := flow signoff
signoff_corner_slow := slow_1p08V_125C
signoff_corner_fast := fast_1p32V_m40C
CHECK_CASES := tests/cases

OWN_CHECKS := flat-timing clock-insertion clock-slew utilization topmetal2-spacing ir-instances ir-maps current-density spares
OWN_TESTS := $(addprefix test-,$(OWN_CHECKS))

.PHONY: own-checks $(OWN_CHECKS) $(OWN_TESTS) check-inputs-force

check-inputs-force:

# Final netlists of both levels, written again whenever the database is newer
$(CHECKS)/netlist/%.v: check-inputs-force
	test -f $(BUILD)/$*$(suffix_$*)/6_final.odb || { echo "no final database $(BUILD)/$*$(suffix_$*)/6_final.odb"; exit 1; }
	mkdir -p $(@D)
	if [ ! -f $@ ] || [ $(BUILD)/$*$(suffix_$*)/6_final.odb -nt $@ ]; then \
		$(call layout_env,$*) LEVEL_DIR=$(BUILD)/$*$(suffix_$*) STAGE=6_final NETLIST_FILE=$@ \
			$(RUN_LAYOUT) -log $(@D)/$*.log flow/write_netlist.tcl; \
	fi

# Flat timing session on one extraction:
# $(call flat_session,source,mode,corner,checks,netlists,sdc,top spef,partition spef,report)
flat_session = for spef in $(7) $(8); do test -f $$spef || { echo "$(9): no parasitics $$spef"; exit 1; }; done; \
	echo "flat timing $(2) $(3) on the $(1) extraction"; \
	CORNER=$(3) SIGNOFF_MODE=$(2) SOURCE=$(1) CHECKS="$(4)" NETLISTS="$(5)" SDC=$(6) TOP_SPEF=$(7) PARTITION_SPEF=$(8) \
		REPORT=$(9) RESULTS=$(9:.rpt=.tsv) THREADS=$(THREADS) INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
		$(RUN_LAYOUT) -log $(9:.rpt=.log) scripts/flat_timing.tcl > /dev/null

# Each mode and corner is timed on the flow's extraction and on sign-off's, which adds the via
# resistance. The report of a mode and corner holds the worse reading of each result, and the
# functional sessions also measure the clock trees.
FLAT_NETLISTS := $(CHECKS)/netlist/evr_partition.v $(CHECKS)/netlist/evr_top.v
flat_reports = $(foreach mode,$(1),$(foreach corner,$(2),$(CHECKS)/flat/$(3)$(mode)_$(corner).rpt))
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
flat_checks = $(if $(filter func,$(flat_mode)),timing clock slew,timing)

top_spef_flow = $(BUILD)/evr_top$(TOP_SUFFIX)/6_final.$(flat_corner).spef
partition_spef_flow = $(BUILD)/evr_partition/6_final.$(flat_corner).spef
top_spef_signoff = $(BUILD)/signoff/evr_top$(TOP_SUFFIX)/parasitics/$(signoff_corner_$(flat_corner)).spef
partition_spef_signoff = $(BUILD)/signoff/evr_partition/parasitics/$(signoff_corner_$(flat_corner)).spef
flat_source_session = $(call flat_session,$(1),$(flat_mode),$(flat_corner),$(flat_checks),$(FLAT_NETLISTS),$(TOP_SDC),$(top_spef_$(1)),$(partition_spef_$(1)),$@)

$(CHECKS)/flat/flow/%.rpt: $(FLAT_NETLISTS) check-inputs-force
	mkdir -p $(@D)
	$(call flat_source_session,flow)

$(CHECKS)/flat/signoff/%.rpt: $(FLAT_NETLISTS) check-inputs-force
	mkdir -p $(@D)
	$(call flat_source_session,signoff)

.SECONDARY: $(foreach source,$(FLAT_SOURCES),$(call flat_reports,$(FLAT_MODES),$(FLAT_CORNERS),$(source)/))

$(CHECKS)/flat/%.rpt: $(foreach source,$(FLAT_SOURCES),$(CHECKS)/flat/$(source)/%.rpt)
	$(CHECK_PYTHON) scripts/check_results.py --combine $(^:.rpt=.tsv) --output $@

flat-timing: $(call flat_reports,$(FLAT_MODES),$(FLAT_CORNERS))
	$(CHECK_PYTHON) scripts/check_results.py --label flat-timing --checks setup,hold,merge-path $^

clock-insertion: $(call flat_reports,func,$(FLAT_CORNERS))
	$(CHECK_PYTHON) scripts/check_results.py --label clock-insertion --checks insertion,skew $^

clock-slew: $(call flat_reports,func,$(FLAT_CORNERS))
	$(CHECK_PYTHON) scripts/check_results.py --label clock-slew --checks clock-slew $^

# Utilization of each level and the channels between partitions
utilization:
	mkdir -p $(CHECKS)/utilization
	status=0; \
	for level in $(LEVELS); do \
		test -f $(BUILD)/$$level/6_final.odb || { echo "utilization: no $(BUILD)/$$level/6_final.odb"; status=1; continue; }; \
		$(call layout_env,$$level) LEVEL_DIR=$(CHECKS)/utilization ODB=$(BUILD)/$$level/6_final.odb \
			REPORT=$(CHECKS)/utilization/$$level.rpt $(RUN_LAYOUT) -log $(CHECKS)/utilization/$$level.log \
			scripts/check_utilization.tcl > /dev/null || status=1; \
		cat $(CHECKS)/utilization/$$level.rpt; \
	done; \
	exit $$status

# TopMetal2 spacing beside wide lines on the GDS of each level
topmetal2-spacing:
	mkdir -p $(CHECKS)/topmetal2
	status=0; \
	for level in $(LEVELS); do \
		$(CHECK_PYTHON) scripts/topmetal2_spacing.py $(BUILD)/$$level/final.gds --report $(CHECKS)/topmetal2/$$level.rpt || status=1; \
	done; \
	exit $$status

# Spare cells of each level after routing: the planned kinds and counts, each with its own tie
# cell, and every register within the reach of a free spare of each kind
spares:
	mkdir -p $(CHECKS)/spares
	status=0; \
	for level in $(foreach level,$(LEVELS),$(level)$(suffix_$(level))); do \
		$(CHECK_PYTHON) scripts/check_spares.py --level $$level --def $(BUILD)/$$level/6_final.def \
			--settings flow/settings_$$(echo $$level | sed 's/_eco$$\|_rev2$$//').tcl --report $(CHECKS)/spares/$$level.rpt || status=1; \
	done; \
	exit $$status

# Static IR drop through both levels at each partition instance, and the maps of each rail
ir-instances:
	mkdir -p $(CHECKS)/ir
	$(CHECK_PYTHON) scripts/ir_instances.py --top $(BUILD)/signoff/evr_top$(TOP_SUFFIX)/ir \
		--partition $(BUILD)/signoff/evr_partition/ir \
		--instances $(PARTITION_INSTANCES) --scale $(IR_POWER_SCALE) --limit-mv $(IR_LIMIT_MV) --report $(CHECKS)/ir/instances.rpt

ir-maps:
	mkdir -p $(CHECKS)/ir_maps
	status=0; \
	for level in $(foreach level,$(LEVELS),$(level)$(suffix_$(level))); do \
		for rail in VDD VSS; do \
			$(CHECK_PYTHON) scripts/ir_maps.py --csv $(BUILD)/signoff/$$level/ir/$$rail.voltage.csv --rail $$rail --level $${level%_eco} \
				--scale $(IR_POWER_SCALE) --out $(CHECKS)/ir_maps/$${level}_$$rail.png || status=1; \
		done; \
	done; \
	exit $$status

# Failing cases: each check must reject its faulty input and name what it found
CASE_OUT := $(CHECKS)/cases
FLAT_CASE := $(CHECK_CASES)/flat_timing
FLAT_CASE_NETLISTS := $(FLAT_CASE)/partition.v $(FLAT_CASE)/top.v
# Case session on one extraction: $(call flat_case_session,source,checks,report name[,top SPEF in place of the source's])
flat_case_session = $(call flat_session,$(1),func,slow,$(2),$(FLAT_CASE_NETLISTS),$(FLAT_CASE)/case.sdc,$(FLAT_CASE)/$(or $(4),$(1))_top.spef,$(FLAT_CASE)/$(1)_partition.spef,$(CASE_OUT)/flat/$(1)/$(3).rpt)
flat_case = mkdir -p $(addprefix $(CASE_OUT)/flat/,$(FLAT_SOURCES)); \
	$(foreach source,$(FLAT_SOURCES),$(call flat_case_session,$(source),$(1),$(2));) \
	$(CHECK_PYTHON) scripts/check_results.py --combine $(foreach source,$(FLAT_SOURCES),$(CASE_OUT)/flat/$(source)/$(2).tsv) \
		--output $(CASE_OUT)/flat_$(2).rpt
expect_lines = for line in $(1); do grep -q "$$line" $(2) || { echo "$(3) missed: $$line"; exit 1; }; done

# Lines that each faulty case must bring out
FLAT_TIMING_FINDINGS := "MISS setup: func slow, worst -" "MISS merge-path: setup u_partition1/hi to u_partition2/lo .*, worse on signoff (flow " \
	"MISS merge-path: setup u_partition2/lo to u_partition1/hi .*, worse on flow (signoff +"
CLOCK_INSERTION_FINDINGS := "MISS insertion: slow, [0-9.]* ns at late_reg/CLK" "MISS skew: slow, without the clock-making registers"
CLOCK_SLEW_FINDINGS := "MISS clock-slew: slow, 2 of"
UTILIZATION_FINDINGS := "MISS utilization: 0.000" "MISS channel: u_partition0 to u_partition1, 60.00 um" \
	"MISS channel: u_partition1 to u_partition2, 10.00 um"
TOPMETAL2_FINDINGS := "space 4.000 um over a run of 100.0 um" "MISS topmetal2-spacing: topmetal2_case, 1 places"

test-flat-timing:
	mkdir -p $(CASE_OUT)
	$(call flat_case,timing,timing)
	if $(CHECK_PYTHON) scripts/check_results.py --label test-flat-timing --checks setup,hold,merge-path $(CASE_OUT)/flat_timing.rpt; then \
		echo "test-flat-timing: the check passed a negative slack"; exit 1; fi
	$(call expect_lines,$(FLAT_TIMING_FINDINGS),$(CASE_OUT)/flat_timing.rpt,test-flat-timing)
	if ( $(call flat_case_session,signoff,timing,absent,absent) ) > $(CASE_OUT)/flat_absent.log; then \
		echo "test-flat-timing: the session ran without the top's parasitics"; exit 1; fi
	$(call expect_lines,"no parasitics $(FLAT_CASE)/absent_top.spef",$(CASE_OUT)/flat_absent.log,test-flat-timing)
	if $(CHECK_PYTHON) scripts/check_results.py --combine $(CASE_OUT)/flat/flow/timing.tsv $(FLAT_CASE)/cut_short.tsv \
		--output $(CASE_OUT)/flat_cut_short.rpt > $(CASE_OUT)/flat_cut_short.log; then \
		echo "test-flat-timing: combined a results table without its end line"; exit 1; fi
	$(call expect_lines,"cut_short.tsv: no end line",$(CASE_OUT)/flat_cut_short.log,test-flat-timing)
	$(CHECK_PYTHON) scripts/check_results.py --combine $(CASE_OUT)/flat/flow/timing.tsv $(FLAT_CASE)/missing_row.tsv \
		--output $(CASE_OUT)/flat_missing_row.rpt
	if $(CHECK_PYTHON) scripts/check_results.py --label test-flat-timing --checks setup,hold,merge-path $(CASE_OUT)/flat_missing_row.rpt; then \
		echo "test-flat-timing: the check passed a result read on one extraction only"; exit 1; fi
	$(call expect_lines,"MISS hold: hold has no reading from signoff",$(CASE_OUT)/flat_missing_row.rpt,test-flat-timing)
	@echo "test-flat-timing: negative setup slack, the worse reading of each merge path, a missing SPEF and two faulty tables found"

test-clock-insertion:
	mkdir -p $(CASE_OUT)
	$(call flat_case,clock,clock)
	if $(CHECK_PYTHON) scripts/check_results.py --label test-clock-insertion --checks insertion,skew $(CASE_OUT)/flat_clock.rpt; then \
		echo "test-clock-insertion: the check passed a late sink"; exit 1; fi
	$(call expect_lines,$(CLOCK_INSERTION_FINDINGS),$(CASE_OUT)/flat_clock.rpt,test-clock-insertion)
	@echo "test-clock-insertion: the late register found"

test-clock-slew:
	mkdir -p $(CASE_OUT)
	$(call flat_case,slew,slew)
	if $(CHECK_PYTHON) scripts/check_results.py --label test-clock-slew --checks clock-slew $(CASE_OUT)/flat_slew.rpt; then \
		echo "test-clock-slew: the check passed a slow clock edge"; exit 1; fi
	$(call expect_lines,$(CLOCK_SLEW_FINDINGS),$(CASE_OUT)/flat_slew.rpt,test-clock-slew)
	@echo "test-clock-slew: the overloaded clock net found"

UTILIZATION_CASE := $(CHECK_CASES)/utilization
utilization_case = LEVEL=evr_top LEVEL_DIR=$(CASE_OUT) DEF=$(UTILIZATION_CASE)/$(1).def PARTITION_LEF=$(UTILIZATION_CASE)/blocks.lef \
	SETTINGS=$(UTILIZATION_CASE)/settings.tcl \
	REPORT=$(CASE_OUT)/utilization_$(1).rpt $(RUN_LAYOUT) -log $(CASE_OUT)/utilization_$(1).log scripts/check_utilization.tcl > /dev/null

test-utilization:
	mkdir -p $(CASE_OUT)
	$(call utilization_case,good)
	if $(call utilization_case,bad); then echo "test-utilization: the check passed the faulty floorplan"; exit 1; fi
	$(call expect_lines,$(UTILIZATION_FINDINGS),$(CASE_OUT)/utilization_bad.rpt,test-utilization)
	@echo "test-utilization: passes the good floorplan and finds the empty core and both wrong channels"

test-topmetal2-spacing:
	mkdir -p $(CASE_OUT)
	$(CHECK_PYTHON) $(CHECK_CASES)/topmetal2_spacing/draw_cases.py $(CASE_OUT)
	$(CHECK_PYTHON) scripts/topmetal2_spacing.py $(CASE_OUT)/good.gds
	if $(CHECK_PYTHON) scripts/topmetal2_spacing.py $(CASE_OUT)/bad.gds --report $(CASE_OUT)/topmetal2_bad.rpt; then \
		echo "test-topmetal2-spacing: the check passed two close lines"; exit 1; fi
	$(call expect_lines,$(TOPMETAL2_FINDINGS),$(CASE_OUT)/topmetal2_bad.rpt,test-topmetal2-spacing)
	@echo "test-topmetal2-spacing: passes the three allowed pairs and finds the close one"

SPARES_CASE := $(CHECK_CASES)/check_spares
spares_case = $(CHECK_PYTHON) scripts/check_spares.py --level case --def $(SPARES_CASE)/$(1).def \
	--settings $(SPARES_CASE)/settings.tcl --report $(CASE_OUT)/spares_$(1).rpt > /dev/null
SPARES_FINDINGS := "MISS spares: case: spare_mux2_1_0 is sg13g2_nand2_1, where sg13g2_mux2_1 is planned" \
	"MISS spares: case: spare_flop_core_clk_0 has no tie cell of its own" \
	"MISS spares: case: spare_flop_jtag_tck_0 has no tie-high cell of its own" \
	"MISS spares: case: 1 spares of kind inv_1, where 2 are planned" \
	"MISS spares: case: register reg_b is 260.0 um from the nearest free spare of kind inv_1, over the reach of 200.0 um"

test-spares:
	mkdir -p $(CASE_OUT)
	$(call spares_case,good)
	if $(call spares_case,bad); then echo "test-spares: the check passed the faulty layout"; exit 1; fi
	$(call expect_lines,$(SPARES_FINDINGS),$(CASE_OUT)/spares_bad.rpt,test-spares)
	@echo "test-spares: passes the good layout and finds the wrong kind, the missing ties, the missing spare and the far register"

IR_CASE := $(CHECK_CASES)/ir_instances
ir_case = $(CHECK_PYTHON) scripts/ir_instances.py --top $(IR_CASE)/$(1)_top --partition $(IR_CASE)/partition \
	--instances $(PARTITION_INSTANCES) --scale $(IR_POWER_SCALE) --limit-mv $(IR_LIMIT_MV) --report $(CASE_OUT)/ir_$(1).rpt

test-ir-instances:
	mkdir -p $(CASE_OUT)
	$(call ir_case,good)
	if $(call ir_case,large_drop); then echo "test-ir-instances: the check passed a large drop"; exit 1; fi
	if $(call ir_case,missing_rail); then echo "test-ir-instances: the check passed a missing rail"; exit 1; fi
	$(call expect_lines,"u_partition2 *VDD .* MISS",$(CASE_OUT)/ir_large_drop.rpt,test-ir-instances)
	$(call expect_lines,"MISS ir-instances: VSS has no voltage file",$(CASE_OUT)/ir_missing_rail.rpt,test-ir-instances)
	@echo "test-ir-instances: passes the good case and finds the large drop and the missing rail"

test-ir-maps:
	mkdir -p $(CASE_OUT)
	rm -f $(CASE_OUT)/map_good.png $(CASE_OUT)/map_empty.png
	$(CHECK_PYTHON) scripts/ir_maps.py --csv $(IR_CASE)/good_top/VDD.voltage.csv --rail VDD --level case --out $(CASE_OUT)/map_good.png
	head -c 8 $(CASE_OUT)/map_good.png | od -An -tx1 | grep -q "89 50 4e 47 0d 0a 1a 0a" || { echo "test-ir-maps: no PNG written"; exit 1; }
	if $(CHECK_PYTHON) scripts/ir_maps.py --csv $(CHECK_CASES)/ir_maps/empty.voltage.csv --rail VDD --level case --out $(CASE_OUT)/map_empty.png; then \
		echo "test-ir-maps: drew a map from a file without rows"; exit 1; fi
	if $(CHECK_PYTHON) scripts/ir_maps.py --csv $(CHECK_CASES)/ir_maps/absent.voltage.csv --rail VDD --level case --out $(CASE_OUT)/map_empty.png; then \
		echo "test-ir-maps: drew a map from a missing file"; exit 1; fi
	test ! -f $(CASE_OUT)/map_empty.png
	@echo "test-ir-maps: draws the good case and refuses an empty and a missing file"

# Every check and its failing case, going on past failures and failing at the end. The inner
# make reads the makefile that includes this one.
own-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_TESTS) $(OWN_CHECKS)

# Cell area of each level by stage and class, from the stage DEFs as they stand. AREA_DEFS may
# point at the folders of another build; the table goes to the level's folder under $(BUILD).
AREA_DEFS ?= $(BUILD)
AREA_STAGES := 2_1_floorplan 2_2_scan_swap 3_1_scan_stitch 3_place 4_cts 5_1_global_route 5_2_detail_route 6_final
CELL_LEF := $(KIT_REFERENCE)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
area_accounting = $(CHECK_PYTHON) scripts/area_accounting.py $(addprefix --lef ,$(1)) --output $(2) $(3)

.PHONY: area-accounting test-area-accounting

area-accounting: $(foreach level,$(LEVELS),$(BUILD)/$(level)/area_accounting.txt)

$(BUILD)/%/area_accounting.txt: check-inputs-force
	mkdir -p $(@D)
	$(call area_accounting,$(CELL_LEF) $(macro_lefs_$*),$@,$(foreach stage,$(AREA_STAGES),$(AREA_DEFS)/$*/$(stage).def))

# Each faulty case replaces one stage of the good case, and must fail with its own finding
AREA_CASE := $(CHECK_CASES)/area_accounting
AREA_CASE_LEFS := $(CELL_LEF) $(macro_lefs_evr_partition)
area_case_defs = $(foreach stage,2_1_floorplan 2_2_scan_swap 3_place 4_cts 6_final,$(if $(filter $(stage),$(2)),$(AREA_CASE)/$(1)/$(stage).def,$(AREA_CASE)/good/$(stage).def))
area_case = $(call area_accounting,$(AREA_CASE_LEFS),$(CASE_OUT)/area_$(1).txt,$(call area_case_defs,$(1),$(2))) > $(CASE_OUT)/area_$(1).log 2>&1
AREA_GOOD_FINDINGS := "^Scan swap and enable tree  *0  *15  *29  *29  *29  *29$$" \
	"^Hold buffers and delay cells  *0  *0  *0  *25  *25  *25$$" \
	"^Resizing down  *0  *0  *0  *-2  *-2  *-2$$" \
	"^Standard cells  *103  *118  *171  *254  *254  *151$$" \
	"^Decap  *0  *0  *0  *0  *7  *7$$"

test-area-accounting:
	mkdir -p $(CASE_OUT)
	$(call area_case,good,)
	$(call expect_lines,$(AREA_GOOD_FINDINGS),$(CASE_OUT)/area_good.txt,test-area-accounting)
	if $(call area_case,unknown_name,3_place); then echo "test-area-accounting: the script classed an unknown instance"; exit 1; fi
	$(call expect_lines,"FAIL 3_place: 1 instances match no naming rule" "mystery8 (sg13g2_buf_1)",$(CASE_OUT)/area_unknown_name.log,test-area-accounting)
	if $(call area_case,wrong_master,4_cts); then echo "test-area-accounting: the script took a logic gate as a hold buffer"; exit 1; fi
	$(call expect_lines,"FAIL 4_cts: hold9 is named as hold but its master is sg13g2_nand2_1",$(CASE_OUT)/area_wrong_master.log,test-area-accounting)
	if $(call area_case,broken,4_cts); then echo "test-area-accounting: the script read a cut-off DEF"; exit 1; fi
	$(call expect_lines,"FAIL 4_cts: .*broken/4_cts.def: COMPONENTS section has no END line",$(CASE_OUT)/area_broken.log,test-area-accounting)
	@echo "test-area-accounting: classes the good case and fails on an unknown name, a wrong master and a cut-off DEF"
