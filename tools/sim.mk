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
# and parity from that trace, and the SRAM instances whose A_MEN it watches
# from the include that the trace writes.
SCAN_NETLIST ?= build/flow/placed.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_DIR := $(DFT_DIR)/scan

scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chain_trace.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/chains.f $(SCAN_DIR)/scan_srams.svh
	$(SIM) $(SIM_MODELS) +incdir+$(SCAN_DIR) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f \
		--top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 \
		|| { status=$$?; tail -n 20 $(SCAN_DIR)/sim.log; echo "SCAN SHIFT FAIL: the simulation ended with status $$status" >&2; exit 1; }
	grep -E '^(chain [0-9]+|sram \S+):' $(SCAN_DIR)/sim.log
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

# SAMPLE FIFO ACCESSES
# The workload run with a monitor bound into the top, which counts the FIFO
# SRAMs' reads and writes against the samples and decisions at the ports:
# once over the whole run, then over the window that the run's figures name,
# which the power check uses. ACCESS_RTL takes another RTL folder, such as a
# release's, and ACCESS_NAME names the logs.
ACCESS_DIR := build/fifo_access
ACCESS_RTL ?= rtl
ACCESS_NAME ?= current
ACCESS_SIM = $(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(patsubst rtl/%,$(ACCESS_RTL)/%,$(RTL_FILES)) \
	$(BENCH_FILES) tests/monitor/fifo_access_monitor.sv --top fermont_dfe_tb +test=workload +period_ns=8.695
CLEAN_DIRS += $(ACCESS_DIR)

.PHONY: fifo-access
fifo-access:
	mkdir -p $(ACCESS_DIR)
	$(ACCESS_SIM) > $(ACCESS_DIR)/$(ACCESS_NAME)_run.log 2>&1 \
		|| { tail -n 20 $(ACCESS_DIR)/$(ACCESS_NAME)_run.log; echo "fifo-access: the run failed" >&2; exit 1; }
	grep -q '^BENCH PASS' $(ACCESS_DIR)/$(ACCESS_NAME)_run.log || { echo "fifo-access: no BENCH PASS" >&2; exit 1; }
	from=$$(sed -n 's/^FIGURE window_start_ns //p' $(ACCESS_DIR)/$(ACCESS_NAME)_run.log); \
	to=$$(sed -n 's/^FIGURE window_end_ns //p' $(ACCESS_DIR)/$(ACCESS_NAME)_run.log); \
	test -n "$$from" && test -n "$$to" || { echo "fifo-access: no window figures" >&2; exit 1; }; \
	$(ACCESS_SIM) +count_from_ns=$$from +count_to_ns=$$to > $(ACCESS_DIR)/$(ACCESS_NAME)_window.log 2>&1 \
		|| { tail -n 20 $(ACCESS_DIR)/$(ACCESS_NAME)_window.log; echo "fifo-access: the window run failed" >&2; exit 1; }
	for part in run window; do \
		log=$(ACCESS_DIR)/$(ACCESS_NAME)_$$part.log; \
		grep -q '^ACCESS per_sample' $$log || { echo "fifo-access: no counts in $$log" >&2; exit 1; }; \
		echo "$$part:"; grep -E '^(ACCESS|FIGURE)' $$log; \
	done

# HELD-LANE CASES
# Each patch under tests/cases/fifo_hold_*.patch changes one line of the RTL
# in a scratch copy and names on its first line the runs of the held-lane
# bench that must fail with it. The bench itself runs in the sign-off as an
# extra bench; here it runs on each faulty copy.
HOLD_DIR := build/fifo_hold_cases
HOLD_PATCHES := $(wildcard tests/cases/fifo_hold_*.patch)
HOLD_BENCH := $(filter-out tb/fermont_dfe_tb.sv,$(BENCH_FILES)) tests/bench/dfe_fifo_hold_tb.sv
CLEAN_DIRS += $(HOLD_DIR)

.PHONY: fifo-hold-cases
fifo-hold-cases:
	test -n "$(HOLD_PATCHES)" || { echo "fifo-hold-cases: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(HOLD_PATCHES); do \
		name=$$(basename $$patch .patch); \
		runs=$$(sed -n '1s/^# fails: //p' $$patch); \
		test -n "$$runs" || { echo "$$name: the first line names no run" >&2; status=1; continue; }; \
		rm -rf $(HOLD_DIR)/$$name; mkdir -p $(HOLD_DIR)/$$name; cp -r rtl $(HOLD_DIR)/$$name/; \
		patch -s -p1 -d $(HOLD_DIR)/$$name < $$patch || { echo "$$name: the patch does not apply" >&2; status=1; continue; }; \
		if diff -rq rtl $(HOLD_DIR)/$$name/rtl > /dev/null; then echo "$$name: the patch changed nothing" >&2; status=1; continue; fi; \
		for run in $$runs; do \
			log=$(HOLD_DIR)/$$name/$$run.log; \
			$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(patsubst rtl/%,$(HOLD_DIR)/$$name/rtl/%,$(RTL_FILES)) \
				$(HOLD_BENCH) --top dfe_fifo_hold_tb +test=$$run +period_ns=8.695 > $$log 2>&1; \
			rc=$$?; \
			if ! grep -q "^test $$run," $$log; then \
				echo "$$name: run $$run did not start (exit $$rc)" >&2; status=1; \
			elif [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
				echo "$$name: run $$run passed" >&2; status=1; \
			else \
				echo "$$name: run $$run failed as expected (exit $$rc): $$(grep -m 1 -i -E 'error|bench fail|assert' $$log)"; \
			fi; \
		done; \
	done; \
	exit $$status

# HELD-LANE EVENTS
# Every run of the held-lane bench on the RTL as it stands, in four states,
# so that a read of a position never written shows as X in the decisions,
# with tests/monitor/fifo_hold_monitor.sv bound into the FIFO. A run fails
# without BENCH PASS, and HOLD_EVENTS names for some runs an event that must
# have happened in it at least once.
HOLD_EVENT_DIR := build/fifo_hold_events
HOLD_RUNS := chunk_start burst_end overflow disable reset scan flush_race lost_mark queue_edge
HOLD_EVENTS := chunk_start:flush_writes burst_end:flush_writes queue_edge:flush_dropped \
	queue_edge:held_entries lost_mark:queue_edge_lane0 scan:scan_held
CLEAN_DIRS += $(HOLD_EVENT_DIR)

.PHONY: fifo-hold-events
fifo-hold-events:
	mkdir -p $(HOLD_EVENT_DIR)
	status=0; \
	for run in $(HOLD_RUNS); do \
		log=$(HOLD_EVENT_DIR)/$$run.log; \
		$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(RTL_FILES) $(HOLD_BENCH) tests/monitor/fifo_hold_monitor.sv \
			--top dfe_fifo_hold_tb +test=$$run +period_ns=8.695 > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -ne 0 ] || [ "$$(grep -v '^HOLD_EVENT' $$log | tail -n 1)" != "BENCH PASS" ]; then \
			echo "FAIL  $$run (exit $$rc): $$(grep -m 1 -i -E 'error|bench fail|assert' $$log)"; status=1; continue; \
		fi; \
		echo "pass  $$run: $$(grep '^HOLD_EVENT' $$log | cut -d' ' -f2- | paste -sd, -)"; \
		for pair in $(HOLD_EVENTS); do \
			[ "$${pair%%:*}" = "$$run" ] || continue; \
			event=$${pair#*:}; \
			count=$$(sed -n "s/^HOLD_EVENT $$event //p" $$log); \
			if [ -z "$$count" ]; then echo "FAIL  $$run: no count of $$event"; status=1; \
			elif [ "$$count" -eq 0 ]; then echo "FAIL  $$run: $$event never happened"; status=1; fi; \
		done; \
	done; \
	exit $$status

# HELD-LANE EVENT CASES
# Each patch under tests/cases/hold_event_*.patch changes a scratch copy of
# the held-lane bench and names on its first line, as RUN:EVENT, the run and
# the HOLD_EVENTS entry that must then fail. fifo-hold-events itself runs the
# copy, and the case passes only if that run reaches BENCH PASS and its
# event never happened.
HOLD_EVENT_CASE_DIR := build/fifo_hold_event_cases
HOLD_EVENT_PATCHES := $(wildcard tests/cases/hold_event_*.patch)
CLEAN_DIRS += $(HOLD_EVENT_CASE_DIR)

.PHONY: fifo-hold-event-cases
fifo-hold-event-cases:
	test -n "$(HOLD_EVENT_PATCHES)" || { echo "fifo-hold-event-cases: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(HOLD_EVENT_PATCHES); do \
		name=$$(basename $$patch .patch); \
		pair=$$(sed -n '1s/^# fails: //p' $$patch); \
		run=$${pair%%:*}; event=$${pair#*:}; \
		if [ -z "$$pair" ] || [ "$$run" = "$$pair" ]; then echo "$$name: the first line names no run and event" >&2; status=1; continue; fi; \
		copy=$(HOLD_EVENT_CASE_DIR)/$$name; \
		rm -rf $$copy; mkdir -p $$copy/tests/bench; cp tests/bench/dfe_fifo_hold_tb.sv $$copy/tests/bench/; \
		patch -s -p1 -d $$copy < $$patch || { echo "$$name: the patch does not apply" >&2; status=1; continue; }; \
		if cmp -s tests/bench/dfe_fifo_hold_tb.sv $$copy/tests/bench/dfe_fifo_hold_tb.sv; then echo "$$name: the patch changed nothing" >&2; status=1; continue; fi; \
		$(MAKE) --no-print-directory fifo-hold-events HOLD_RUNS=$$run HOLD_EVENT_DIR=$$copy/events \
			"HOLD_BENCH=$(filter-out tests/bench/dfe_fifo_hold_tb.sv,$(HOLD_BENCH)) $$copy/tests/bench/dfe_fifo_hold_tb.sv" \
			> $$copy/events.txt 2>&1; \
		rc=$$?; \
		if [ $$rc -ne 0 ] && grep -q "^FAIL  $$run: $$event never happened" $$copy/events.txt; then \
			echo "$$name: $$run failed as expected: $$(grep -m 1 "^FAIL  $$run: " $$copy/events.txt)"; \
		else \
			echo "$$name: $$run did not fail on $$event (exit $$rc)" >&2; grep -E '^(pass|FAIL) ' $$copy/events.txt >&2; status=1; \
		fi; \
	done; \
	exit $$status

# FLUSH BENCH CASES
# The flush bench runs in the sign-off as an extra bench; here it runs on
# bad inputs. Its run checks that the overflow came inside the preamble, so
# a stall after 40 decisions, which lets the second chunk be chosen first,
# must make it fail. Each patch under tests/cases/flush_bench_*.patch
# changes one line of a scratch copy of the RTL and names on its first line
# the runs that must fail with it.
FLUSH_BENCH_DIR := build/flush_bench_cases
FLUSH_BENCH_PATCHES := $(wildcard tests/cases/flush_bench_*.patch)
FLUSH_BENCH := $(filter-out tb/fermont_dfe_tb.sv,$(BENCH_FILES)) tests/bench/dfe_flush_tb.sv
CLEAN_DIRS += $(FLUSH_BENCH_DIR)

.PHONY: flush-bench-cases
flush-bench-cases:
	test -n "$(FLUSH_BENCH_PATCHES)" || { echo "flush-bench-cases: no patch found" >&2; exit 1; }
	mkdir -p $(FLUSH_BENCH_DIR)
	status=0; \
	log=$(FLUSH_BENCH_DIR)/late_stall.log; \
	$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(RTL_FILES) $(FLUSH_BENCH) --top dfe_flush_tb \
		+test=preamble_overflow +stall_after=40 +period_ns=8.695 > $$log 2>&1; \
	rc=$$?; \
	if grep -q 'expected 64 and an aborted energy word' $$log && ! grep -q '^BENCH PASS' $$log; then \
		echo "late_stall: preamble_overflow failed as expected (exit $$rc): $$(grep -m 1 'BENCH FAIL' $$log)"; \
	else \
		echo "late_stall: preamble_overflow did not fail on its decision count (exit $$rc)" >&2; status=1; \
	fi; \
	for patch in $(FLUSH_BENCH_PATCHES); do \
		name=$$(basename $$patch .patch); \
		runs=$$(sed -n '1s/^# fails: //p' $$patch); \
		test -n "$$runs" || { echo "$$name: the first line names no run" >&2; status=1; continue; }; \
		rm -rf $(FLUSH_BENCH_DIR)/$$name; mkdir -p $(FLUSH_BENCH_DIR)/$$name; cp -r rtl $(FLUSH_BENCH_DIR)/$$name/; \
		patch -s -p1 -d $(FLUSH_BENCH_DIR)/$$name < $$patch || { echo "$$name: the patch does not apply" >&2; status=1; continue; }; \
		if diff -rq rtl $(FLUSH_BENCH_DIR)/$$name/rtl > /dev/null; then echo "$$name: the patch changed nothing" >&2; status=1; continue; fi; \
		for run in $$runs; do \
			log=$(FLUSH_BENCH_DIR)/$$name/$$run.log; \
			$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(patsubst rtl/%,$(FLUSH_BENCH_DIR)/$$name/rtl/%,$(RTL_FILES)) \
				$(FLUSH_BENCH) --top dfe_flush_tb +test=$$run +period_ns=8.695 > $$log 2>&1; \
			rc=$$?; \
			if ! grep -q "^test $$run," $$log; then \
				echo "$$name: run $$run did not start (exit $$rc)" >&2; status=1; \
			elif [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
				echo "$$name: run $$run passed" >&2; status=1; \
			else \
				echo "$$name: run $$run failed as expected (exit $$rc): $$(grep -m 1 -i -E 'error|bench fail|assert' $$log)"; \
			fi; \
		done; \
	done; \
	exit $$status

# SWITCH BENCH AT EIGHT TAPS
# The sign-off runs its extra benches against mutants of the design's top at
# its default parameters, so the switch bench's eight-tap top, which sets
# FFE_TAPS, runs here instead. Every run must end on BENCH PASS.
SWITCH8_DIR := build/switch_bench_8
SWITCH8_RUNS := ctrl_at_switch preamble_at_switch short_chunks short_reset
CLEAN_DIRS += $(SWITCH8_DIR)

.PHONY: switch-bench-8
switch-bench-8:
	mkdir -p $(SWITCH8_DIR)
	status=0; \
	for run in $(SWITCH8_RUNS); do \
		log=$(SWITCH8_DIR)/$$run.log; \
		$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(RTL_FILES) $(filter-out tb/fermont_dfe_tb.sv,$(BENCH_FILES)) \
			tests/bench/dfe_switch_tb.sv --top dfe_switch8_tb +test=$$run +period_ns=8.695 > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run (exit $$rc): $$(grep -m 1 -i -E 'error|bench fail|assert' $$log)"; status=1; \
		fi; \
	done; \
	exit $$status

# SEQUENCER BENCH CASES
# The sequencer and switch benches run in the sign-off as extra benches; here
# they run on the RTL with one repair of the sequencer undone. Each patch
# under tests/cases/sequencer_bench_*.patch changes a scratch copy of the RTL
# and names on its first line, as TOP:RUN, the runs that must then fail.
SEQUENCER_CASE_DIR := build/sequencer_bench_cases
SEQUENCER_CASE_PATCHES := $(wildcard tests/cases/sequencer_bench_*.patch)
SEQUENCER_CASE_BENCH := $(filter-out tb/fermont_dfe_tb.sv,$(BENCH_FILES))
CLEAN_DIRS += $(SEQUENCER_CASE_DIR)

.PHONY: sequencer-bench-cases
sequencer-bench-cases:
	test -n "$(SEQUENCER_CASE_PATCHES)" || { echo "sequencer-bench-cases: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(SEQUENCER_CASE_PATCHES); do \
		name=$$(basename $$patch .patch); \
		runs=$$(sed -n '1s/^# fails: //p' $$patch); \
		test -n "$$runs" || { echo "$$name: the first line names no run" >&2; status=1; continue; }; \
		rm -rf $(SEQUENCER_CASE_DIR)/$$name; mkdir -p $(SEQUENCER_CASE_DIR)/$$name; cp -r rtl $(SEQUENCER_CASE_DIR)/$$name/; \
		patch -s -p1 -d $(SEQUENCER_CASE_DIR)/$$name < $$patch || { echo "$$name: the patch does not apply" >&2; status=1; continue; }; \
		if diff -rq rtl $(SEQUENCER_CASE_DIR)/$$name/rtl > /dev/null; then echo "$$name: the patch changed nothing" >&2; status=1; continue; fi; \
		for pair in $$runs; do \
			top=$${pair%%:*}; run=$${pair#*:}; \
			case $$top in \
				dfe_sequencer_tb) bench=tests/bench/dfe_sequencer_tb.sv ;; \
				dfe_switch_tb|dfe_switch8_tb) bench=tests/bench/dfe_switch_tb.sv ;; \
				*) echo "$$name: no bench for $$top" >&2; status=1; continue ;; \
			esac; \
			log=$(SEQUENCER_CASE_DIR)/$$name/$$top.$$run.log; \
			$(SIM) $(SIM_MODELS) --timescale 1ns/1ps $(patsubst rtl/%,$(SEQUENCER_CASE_DIR)/$$name/rtl/%,$(RTL_FILES)) \
				$(SEQUENCER_CASE_BENCH) $$bench --top $$top +test=$$run +period_ns=8.695 > $$log 2>&1; \
			rc=$$?; \
			if ! grep -q "^test $$run," $$log; then \
				echo "$$name: $$top run $$run did not start (exit $$rc)" >&2; status=1; \
			elif [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
				echo "$$name: $$top run $$run passed" >&2; status=1; \
			else \
				echo "$$name: $$top run $$run failed as expected (exit $$rc): $$(grep -m 1 -i -E 'error|bench fail|assert' $$log)"; \
			fi; \
		done; \
	done; \
	exit $$status

# MODEL SELF-TEST
MODEL_CHECK_DIR := $(DFT_DIR)/model_check

model-check:
	mkdir -p $(MODEL_CHECK_DIR)
	$(SIM) model/dfe_model.sv tests/model/dfe_model_check.sv --top dfe_model_check \
		> $(MODEL_CHECK_DIR)/sim.log 2>&1 \
		|| { status=$$?; tail -n 20 $(MODEL_CHECK_DIR)/sim.log; echo "MODEL CHECK FAIL: the simulation ended with status $$status" >&2; exit 1; }
	grep '^PASS dfe_model_check' $(MODEL_CHECK_DIR)/sim.log \
		|| { tail -n 20 $(MODEL_CHECK_DIR)/sim.log; echo "MODEL CHECK FAIL: no verdict" >&2; exit 1; }
.PHONY: model-check
