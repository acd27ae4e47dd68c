# SIMULATION
# Poppy simulates in four states, so every register and memory starts at X.
# The cell models' specify blocks hold only zero delays and timing checks,
# and are left out.
DFT_DIR := build/dft
SIM_SECONDS ?= 300
SIM := timeout $(SIM_SECONDS) poppy sim --seed 1 --threads 4 -nospecify
SIM_MODELS := -DFUNCTIONAL \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CLEAN_DIRS += $(DFT_DIR)/scan $(DFT_DIR)/xcheck

# SCAN SHIFT
# The chains are traced through the netlist and compared with the record of
# the stitching step first; the simulation then takes each chain's length
# and parity from that trace.
SCAN_NETLIST ?= build/flow/placed.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_DIR := $(DFT_DIR)/scan

scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chain_trace.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/chains.f
	$(SIM) $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f \
		--top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 \
		|| { status=$$?; tail -n 20 $(SCAN_DIR)/sim.log; echo "SCAN SHIFT FAIL: the simulation ended with status $$status" >&2; exit 1; }
	grep -E '^chain [0-9]+:' $(SCAN_DIR)/sim.log
	grep '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log \
		|| { echo "SCAN SHIFT FAIL: the simulation gave no verdict" >&2; exit 1; }

# FOUR-STATE RESET
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR := $(DFT_DIR)/xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK_DIR)
	$(SIM) $(SIM_MODELS) $(RTL_FILES) tests/xcheck/reset_xcheck_tb.sv \
		--top reset_xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1 \
		|| { status=$$?; tail -n 25 $(XCHECK_DIR)/rtl.log; echo "XCHECK FAIL: the RTL simulation ended with status $$status" >&2; exit 1; }
	tail -n 2 $(XCHECK_DIR)/rtl.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log \
		|| { echo "XCHECK FAIL: the RTL simulation gave no verdict" >&2; exit 1; }

xcheck-netlist:
	mkdir -p $(XCHECK_DIR)
	test -f $(XCHECK_NETLIST) || { echo "XCHECK FAIL: no netlist at $(XCHECK_NETLIST)" >&2; exit 1; }
	$(SIM) $(SIM_MODELS) $(XCHECK_NETLIST) tests/xcheck/reset_xcheck_tb.sv \
		--top reset_xcheck_tb > $(XCHECK_DIR)/netlist.log 2>&1 \
		|| { status=$$?; tail -n 25 $(XCHECK_DIR)/netlist.log; echo "XCHECK FAIL: the netlist simulation ended with status $$status" >&2; exit 1; }
	tail -n 2 $(XCHECK_DIR)/netlist.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log \
		|| { echo "XCHECK FAIL: the netlist simulation gave no verdict" >&2; exit 1; }

# BENCH FROM A RANDOM START
# Every bench entry of design.json, with the design's registers and memories
# starting from random values instead of X, so that a unit which does not
# reset cleanly, or a check that trusts a register before the reset has
# reached it, shows up as a failed run.
RANDOM_DIR := $(DFT_DIR)/random_start
RANDOM_SEED ?= 7
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_ENTRIES := $(shell python3 -c "import json; print(' '.join(p.replace(' ', '@') for p in json.load(open('design.json'))['bench']['plusargs']))")
CLEAN_DIRS += $(RANDOM_DIR)

bench-random:
	rm -rf $(RANDOM_DIR)
	mkdir -p $(RANDOM_DIR)
	status=0; \
	for entry in $(BENCH_ENTRIES); do \
		args=$$(echo $$entry | tr '@' ' '); \
		log=$(RANDOM_DIR)/$$(echo $$entry | tr -c 'a-z0-9_\n' '_').log; \
		$(SIM) $(SIM_MODELS) --two-state=random:$(RANDOM_SEED) --two-state-module $(DESIGN) \
			--timescale 1ns/1ps $(RTL_FILES) $(BENCH_FILES) --top fermont_dfe_tb $$args +period_ns=8.695 \
			> $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
			echo "pass  $$args"; \
		else \
			echo "FAIL  $$args (exit $$rc): $$(grep -m 1 -E '^ERROR|BENCH FAIL' $$log)"; status=1; \
		fi; \
	done; \
	exit $$status

# SRAM ACCESS COUNTS
# The workload runs on the RTL with a counter bound into every SRAM wrapper
# and one at the ports, over the power window that the sign-off run in
# POWER_BUILD printed. The half period of 4.3475 ns rounds to 4.348 ns at the
# bench's 1 ps precision, in that run as here, so both count the same edges.
sram-counts:
	mkdir -p $(POWER_DIR)
	from=$$(sed -n 's/^FIGURE window_start_ns //p' $(POWER_RUN_LOG)); \
	to=$$(sed -n 's/^FIGURE window_end_ns //p' $(POWER_RUN_LOG)); \
	test $$(echo $$from | wc -w) -eq 1 -a $$(echo $$to | wc -w) -eq 1 \
		|| { echo "SRAM COUNTS FAIL: no single power window in $(POWER_RUN_LOG)" >&2; exit 1; }; \
	$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(RTL_FILES) $(BENCH_FILES) tests/power/sram_access_count.sv \
		--top fermont_dfe_tb +test=workload +period_ns=8.695 +count_from_ns=$$from +count_to_ns=$$to \
		> $(POWER_COUNTS) 2>&1 \
		|| { status=$$?; tail -n 20 $(POWER_COUNTS); echo "SRAM COUNTS FAIL: the simulation ended with status $$status" >&2; exit 1; }
	grep -q '^BENCH PASS$$' $(POWER_COUNTS) \
		|| { echo "SRAM COUNTS FAIL: the workload gave no BENCH PASS" >&2; exit 1; }
	@echo "sram-counts: $$(grep -c '^SRAM_ACCESS' $(POWER_COUNTS)) SRAMs counted in $(POWER_COUNTS)"
