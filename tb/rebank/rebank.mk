# REBANK LATENCY
# The old map's bank is a second fdeq_tap_ram, built in place of the one in
# rtl/part. Its macro model has a name of its own, so that the withdrawn shape
# never reaches a netlist.
CHECKS_DIR ?= $(CURDIR)/build/checks
REBANK_DIR = $(CHECKS_DIR)/rebank
REBANK_JOBS ?= 2
REBANK_RTL = $(filter-out rtl/part/fdeq_tap_ram.sv,$(sort $(wildcard rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv)))
REBANK_MODELS = tb/rebank/kit_cells.sv tb/sram/fakeram7_64x28.sv tb/sram/fakeram_256x64.sv \
                tb/rebank/rebank_old_sram_128x64.sv
REBANK_LATENCY = python3 tb/rebank/rebank_latency.py --source $(REBANK_RTL) --model $(REBANK_MODELS) \
                 --jobs $(REBANK_JOBS) --build $(REBANK_DIR)/obj --map new=rtl/part/fdeq_tap_ram.sv

# The derivative at P = 8 runs its own cases through the wrapper and the bench
# top of that size, with Verilator objects of its own.
REBANK_LATENCY_P8 = python3 tb/rebank/rebank_latency.py --source $(REBANK_RTL) rtl/top_p8/fdeq_top_p8.sv \
                    --model $(REBANK_MODELS) --bench tb/fdeq_tb_p8.sv --top fdeq_tb_p8 \
                    --jobs $(REBANK_JOBS) --build $(REBANK_DIR)/p8/obj --map new=rtl/part/fdeq_tap_ram.sv

.PHONY: check-rebank-latency case-rebank-latency

check-rebank-latency:
	@mkdir -p $(REBANK_DIR)/p8; status=0; \
	$(REBANK_LATENCY) --map old=tb/rebank/rebank_old_tap_ram.sv --out $(REBANK_DIR) \
	  > $(REBANK_DIR)/rebank-latency.log 2>&1 || status=1; \
	$(REBANK_LATENCY_P8) --map old=tb/rebank/rebank_old_tap_ram.sv --out $(REBANK_DIR)/p8 \
	  > $(REBANK_DIR)/rebank-latency-p8.log 2>&1 || status=1; \
	for log in $(REBANK_DIR)/rebank-latency.log $(REBANK_DIR)/rebank-latency-p8.log; do \
	  echo "$$log:"; cat $$log; \
	  grep -q "^rebank latency: [0-9]* passed, 0 failed$$" $$log || status=1; \
	done; \
	exit $$status

# The old map's bank with one more read stage hands the equalizer each tap word
# a cycle late. The first folded line is then wrong, the bench stops there, and
# the old map prints no figure. The case reuses the check's Verilator objects
# for the new map, so the two must not run at the same time.
REBANK_CASE = tests/cases/rebank_late_read/rebank_old_tap_ram.sv
REBANK_CASE_FAULTS = rebank:bench/old/workload rebank:bench/old/rotation rebank:bin_latency_cycles \
                     rebank:rotation_latency_cycles

case-rebank-latency:
	@mkdir -p $(REBANK_DIR)
	! $(REBANK_LATENCY) --map old=$(REBANK_CASE) --runs workload gaps rotation --out $(REBANK_DIR)/case \
	  > $(REBANK_DIR)/case-rebank-latency.log 2>&1
	@log=$(REBANK_DIR)/case-rebank-latency.log; \
	grep -q "^PASS rebank:bench/new/workload:" $$log || \
	  { echo "FAIL case-rebank-latency: new map did not pass"; exit 1; }; \
	for item in $(REBANK_CASE_FAULTS); do \
	  grep -q "^FAIL $$item:" $$log || { echo "FAIL case-rebank-latency: $$item not caught"; exit 1; }; \
	done; \
	grep -q "^rebank latency: [0-9]* passed, [1-9][0-9]* failed$$" $$log || \
	  { echo "FAIL case-rebank-latency: no summary line"; exit 1; }; \
	grep "^FAIL rebank:bench/old/workload:" $$log; \
	echo "PASS case-rebank-latency: $(words $(REBANK_CASE_FAULTS)) planted faults caught"
