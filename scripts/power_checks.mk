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
