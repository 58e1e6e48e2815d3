# Idle power at both levels

# The partition's idle run gives the power that each of its copies counts with at the top, through a
# configuration written into the build folder, so the top's power_mw is the whole chip at idle.
IDLE_POWER := $(BUILD)/idle_power
IDLE_PARTITION_OUT := $(BUILD)/signoff/evr_partition_idle
IDLE_TOP_OUT := $(BUILD)/signoff/evr_top_idle
IDLE_PARTITION_POWER := $(IDLE_POWER)/partition_power.toml

.PHONY: idle-power test-idle-power

idle-power:
	mkdir -p $(IDLE_POWER)
	@echo "idle-power: evr_partition"
	$(SIGNOFF) run signoff/idle/evr_partition_idle.toml --only power -j $(THREADS) \
		-D design_file=designs/evr_partition_idle.json --out $(IDLE_PARTITION_OUT)
	python3 scripts/idle_power.py macro $(IDLE_PARTITION_OUT)/report.json $(IDLE_PARTITION_POWER)
	@echo "idle-power: evr_top after its supply ECO"
	$(SIGNOFF) run signoff/idle/evr_top_idle.toml --only power -j $(THREADS) \
		-D design_file=designs/evr_top_idle.json -D partition_power=$(IDLE_PARTITION_POWER) --out $(IDLE_TOP_OUT)
	python3 scripts/idle_power.py summary --partition $(IDLE_PARTITION_OUT)/report.json \
		--top $(IDLE_TOP_OUT)/report.json --instances $(IDLE_TOP_OUT)/power/instances.tsv | tee $(IDLE_POWER)/summary.txt

# The idle testbench must pass on the RTL and fail on each faulty input of its case
test-idle-power:
	BUILD=$(BUILD) sh tests/cases/idle_power/faults.sh

# Virus power of the partition and of the top after its supply ECO at the 127.5 MHz grade, on the
# layouts of the 131.6 MHz grade, from design files of that period
GRADE_PARTITION_POWER := $(GRADE_FOLDER)/partition_power.toml

.PHONY: grade-power

grade-power:
	mkdir -p $(GRADE_FOLDER)
	python3 scripts/grade_design.py $(grade_design_evr_partition) $(GRADE_PERIOD) $(GRADE_FOLDER)/evr_partition.json
	CORE_CLOCK_PERIOD=$(GRADE_PERIOD) $(SIGNOFF) run signoff/evr_partition.toml --only power -j $(THREADS) \
		-D design_file=$(GRADE_FOLDER)/evr_partition.json --out $(GRADE_FOLDER)/evr_partition_power
	python3 scripts/idle_power.py macro $(GRADE_FOLDER)/evr_partition_power/report.json $(GRADE_PARTITION_POWER)
	python3 scripts/grade_design.py $(grade_design_evr_top_eco) $(GRADE_PERIOD) $(GRADE_FOLDER)/evr_top_eco.json
	CORE_CLOCK_PERIOD=$(GRADE_PERIOD) $(SIGNOFF) run signoff/grade/evr_top_eco.toml --only power -j $(THREADS) \
		-D design_file=$(GRADE_FOLDER)/evr_top_eco.json -D partition_power=$(GRADE_PARTITION_POWER) \
		--out $(GRADE_FOLDER)/evr_top_eco_power
	@echo "grade-power: partition and top at $(GRADE_PERIOD) ns in $(GRADE_FOLDER)"
