DESIGN := fermont_dfe
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SIGNOFF_DIR ?= /opt/signoff

# DESIGN FILES
DESIGN_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_FILES := $(DESIGN_RTL_FILES)
FUNC_SDC := constraints/func.sdc

# STEPS
# The includes hold the tools' own commands. tools/pnr.mk adds the layout
# targets, the database for the early check and the inputs of sign-off.
SYNTH_NETLIST := build/synth/$(DESIGN).v
EARLY_INPUT := $(SYNTH_NETLIST)
SIGNOFF_INPUTS := $(SYNTH_NETLIST)
CLEAN_DIRS := build/synth build/equiv build/signoff build/signoff_targets

# LAYOUT
# The full layout is built in build/flow. A later functional change can be
# made by the metal-only ECO stage (make metal-eco), which rewires the spare
# cells of this routed database by an ECO list into a flow folder of its own.
ECO_LIST := eco/eco_list.tsv
SCAN_NETLIST ?= build/flow/placed.v
SCAN_CHAINS ?= build/flow/scan_chains.txt

include tools/synth.mk
include tools/equiv.mk
include tools/sim.mk
-include tools/pnr.mk
include tools/handoff.mk

.PHONY: all synth equiv test early signoff floorplan place equiv-placed place-timing layout-targets layout-targets-placed picture clean \
	scan-shift xcheck xcheck-rtl xcheck-netlist signoff-targets abstract-cases integration-doc \
	bench-random layout-target-cases spef-scale-cases release-compare \
	release-compare-seeded sram-counts power-breakdown power-breakdown-cases gating-equiv gating-equiv-seeded gating-sequencer-rtl \
	fifo-compare fifo-compare-seeded flush-bound flush-bound-seeded clock-skew clock-skew-cases clock-picture congestion-picture eco-picture release-signoff
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: synth

ifeq ($(wildcard tools/pnr.mk),)
floorplan place equiv-placed place-timing:
	@echo "$@: tools/pnr.mk is missing, so the layout steps are not set up" >&2; exit 1
endif

# CHECKS
# Until the bench has a simulator target of its own, test runs the bench
# through the sign-off command, and then the switch bench's eight-tap runs,
# which the sign-off's mutants cannot build.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/test -j 8
	$(MAKE) --no-print-directory switch-bench-8

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j 8

# The sign-off command first, then the project's own checks of what it does
# not judge; every one runs, and the target fails if any failed. The planted
# faults of the project's own checks run inside the sign-off command, so the
# placed DEF and the hand-off views that those checks read are built first.
FAULT_INPUTS = build/flow/placed.def build/flow/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
	$(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_typ.spef

signoff: $(SIGNOFF_INPUTS) $(FAULT_INPUTS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory layout-targets || status=1; \
	$(MAKE) --no-print-directory signoff-targets || status=1; \
	exit $$status

# The release run of the sign-off command, on the same inputs. It runs the
# planted faults too, so it needs the placed DEF, which ``make handoff`` does
# not build, and the hand-off views (the first release run of release 1.2,
# after ``make handoff`` alone, failed the faults check for want of it).
release-signoff: $(SIGNOFF_INPUTS) $(FAULT_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j 8 --release

# POWER BREAKDOWN
# The breakdown reads the power table, the activity and the workload's log of
# a sign-off run and the routed netlist from POWER_BUILD, and the SRAM access
# counts that the simulation takes over the same window. It needs a full
# sign-off run, so CI does not run it.
POWER_BUILD ?= build
POWER_DIR := build/power
POWER_COUNTS := $(POWER_DIR)/sram_counts.log
POWER_RUN_LOG = $(POWER_BUILD)/signoff/$(DESIGN)/activity/run.log
POWER_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_INPUTS := signoff/$(DESIGN)/power/instances.tsv signoff/$(DESIGN)/power/macro0.lib \
	signoff/$(DESIGN)/activity/activity.tcl signoff/$(DESIGN)/activity/run.log \
	signoff/$(DESIGN)/report.json flow/final.v
CLEAN_DIRS += $(POWER_DIR)

power-breakdown: sram-counts
	python3 scripts/power_breakdown.py $(POWER_BUILD) --counts $(POWER_COUNTS) --lib $(POWER_LIB) \
		--out $(POWER_DIR) > $(POWER_DIR)/breakdown.log 2>&1 || { cat $(POWER_DIR)/breakdown.log; exit 1; }
	tail -n 1 $(POWER_DIR)/breakdown.log

# Each case edits one input, named on its second line, in a copy of the build
# folder whose other inputs are links, and names on its first line the
# message that the breakdown must fail with.
POWER_CASES := $(wildcard tests/cases/power_breakdown_*.sed)
POWER_CASE_DIR := $(POWER_DIR)/cases

power-breakdown-cases: sram-counts
	test -n "$(POWER_CASES)" || { echo "power-breakdown-cases: no case found" >&2; exit 1; }
	for case in $(POWER_CASES); do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$case); \
		edited=$$(sed -n '2s/^# file: //p' $$case); \
		test -n "$$expected" -a -n "$$edited" || { echo "$$case: the first two lines name no message or file" >&2; exit 1; }; \
		copy=$(POWER_CASE_DIR)/$$name; \
		rm -rf $$copy; \
		for input in $(POWER_INPUTS); do \
			mkdir -p $$copy/$$(dirname $$input); \
			ln -s $$(realpath $(POWER_BUILD)/$$input) $$copy/$$input || exit 1; \
		done; \
		mkdir -p $$copy/power; \
		ln -s $$(realpath $(POWER_COUNTS)) $$copy/power/sram_counts.log; \
		test -L $$copy/$$edited || { echo "$$name: $$edited is not an input" >&2; exit 1; }; \
		original=$$(readlink $$copy/$$edited); \
		rm $$copy/$$edited; \
		sed -f $$case $$original > $$copy/$$edited; \
		if cmp -s $$original $$copy/$$edited; then echo "$$name: the edit changed nothing" >&2; exit 1; fi; \
		if python3 scripts/power_breakdown.py $$copy --lib $(POWER_LIB) --out $$copy/out > $$copy/out.txt 2>&1; then \
			echo "$$name: the breakdown passed" >&2; exit 1; fi; \
		grep -F "FAIL" $$copy/out.txt | grep -F "$$expected" \
			|| { echo "$$name: no failure '$$expected'" >&2; cat $$copy/out.txt; exit 1; }; \
		if [ -e $$copy/out/breakdown.txt ]; then echo "$$name: a breakdown was written" >&2; exit 1; fi; \
	done
	@echo "power-breakdown-cases: $(words $(POWER_CASES)) cases failed as expected"

# CLOCK SKEW MEASURES
# Each corner is timed in a session of its own on the routed DEF of
# SKEW_BUILD with sign-off's extracted SPEF of that corner, with the flow
# platform's Liberty, which sign-off reads too.
FLOW_HOME ?= /opt/orfs/flow
SKEW_BUILD ?= build
SKEW_DIR := build/clock_skew
SKEW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SKEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SKEW_PAIRS ?= 0
SKEW_LIMIT := $(shell sed -n 's/^export CLOCK_SKEW_LIMIT = //p' flow/config.mk)
SKEW_LIMITED := slow_1p08V_125C
SKEW_RUN = DEF=$(1)/flow/final.def SPEF=$(1)/signoff/$(DESIGN)/parasitics/$(2).spef SDC=$(FUNC_SDC) \
	LIMIT=$(if $(filter $(SKEW_LIMITED),$(2)),$(SKEW_LIMIT)) \
	CELL_LIB=$(SKEW_LIBS)/sg13g2_stdcell_$(2).lib \
	SRAM_LIB=$(SKEW_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(subst m40C,m55C,$(2)).lib \
	CORNER=$(2) REPORT=$(3) PINS=$(3:.txt=.pins) PAIRS=$(SKEW_PAIRS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/clock_skew.tcl
CLEAN_DIRS += $(SKEW_DIR)

clock-skew: $(SKEW_CORNERS:%=$(SKEW_DIR)/%.txt)
	test -n "$(SKEW_LIMIT)" || { echo "clock-skew: no CLOCK_SKEW_LIMIT in flow/config.mk" >&2; exit 1; }
	grep -h "^corner\|^spread registers middle\|^limit\|^pair setup internal 0\|^pairs not run" $^
	python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']; \
		print('sign-off clock_skew_ns', figures['clock_skew_ns'])" $(SKEW_BUILD)/signoff/$(DESIGN)/report.json \
		|| { echo "clock-skew: no clock_skew_ns in the sign-off report of $(SKEW_BUILD)" >&2; exit 1; }

$(SKEW_DIR)/%.txt: scripts/clock_skew.tcl $(FUNC_SDC) flow/config.mk
	mkdir -p $(SKEW_DIR)
	$(call SKEW_RUN,$(SKEW_BUILD),$*,$(SKEW_DIR)/$*.tmp.txt) > $(SKEW_DIR)/$*.log 2>&1 || { tail -n 5 $(SKEW_DIR)/$*.log; exit 1; }
	mv $(SKEW_DIR)/$*.tmp.pins $(SKEW_DIR)/$*.pins
	mv $(SKEW_DIR)/$*.tmp.txt $@

# Each case removes or edits one input of the slow corner, named on its
# second line, in a copy of the build folder whose other inputs are links,
# and names on its first line the message that the measure must fail with.
# A third line "# remove" removes the input instead.
SKEW_CASES := $(wildcard tests/cases/clock_skew_*.sed)
SKEW_CASE_DIR := $(SKEW_DIR)/cases
SKEW_CASE_CORNER := slow_1p08V_125C
SKEW_INPUTS := flow/final.def signoff/$(DESIGN)/parasitics/$(SKEW_CASE_CORNER).spef

clock-skew-cases:
	test -n "$(SKEW_CASES)" || { echo "clock-skew-cases: no case found" >&2; exit 1; }
	for case in $(SKEW_CASES); do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$case); \
		edited=$$(sed -n '2s/^# file: //p' $$case); \
		test -n "$$expected" -a -n "$$edited" || { echo "$$case: the first two lines name no message or file" >&2; exit 1; }; \
		copy=$(SKEW_CASE_DIR)/$$name; \
		rm -rf $$copy; \
		for input in $(SKEW_INPUTS); do \
			mkdir -p $$copy/$$(dirname $$input); \
			ln -s $$(realpath $(SKEW_BUILD)/$$input) $$copy/$$input || exit 1; \
		done; \
		test -L $$copy/$$edited || { echo "$$name: $$edited is not an input" >&2; exit 1; }; \
		original=$$(readlink $$copy/$$edited); \
		rm $$copy/$$edited; \
		if ! sed -n '3p' $$case | grep -qx '# remove'; then \
			sed -f $$case $$original > $$copy/$$edited; \
			if cmp -s $$original $$copy/$$edited; then echo "$$name: the edit changed nothing" >&2; exit 1; fi; \
		fi; \
		if $(call SKEW_RUN,$$copy,$(SKEW_CASE_CORNER),$$copy/report.txt) > $$copy/run.log 2>&1; then \
			echo "$$name: the measure passed" >&2; exit 1; fi; \
		grep -F "clock_skew:" $$copy/run.log | grep -F "$$expected" \
			|| { echo "$$name: no failure '$$expected'" >&2; tail -n 5 $$copy/run.log; exit 1; }; \
		if grep -q '^pair' $$copy/report.txt 2>/dev/null; then echo "$$name: the report was completed" >&2; exit 1; fi; \
	done
	@echo "clock-skew-cases: $(words $(SKEW_CASES)) cases failed as expected"

# RELEASE COMPARISON
# Each unit that differs from release 1.0 is compared with its 1.0 version
# by bounded model checking: the same inputs, reset in the first cycle and
# every output equal in every cycle up to the unit's depth in cycles.
# COMPARE_BRANCH takes the RTL of a branch head instead of rtl/. Each seeded
# patch changes one line of a unit and must make its comparison fail.
RELEASE_COMMIT := 42c5af4
COMPARE_DIR := build/release_compare
COMPARE_BRANCH ?=
COMPARE_RTL ?= $(if $(COMPARE_BRANCH),$(COMPARE_DIR)/$(COMPARE_BRANCH)/tree/rtl,rtl)
COMPARE_UNITS ?=
COMPARE_DEPTHS ?= dfe_sequencer=8 dfe_sample_fifo=6 dfe_config=24 dfe_coef_store=30 \
	dfe_decision_out=24 dfe_equalizer=8
COMPARE_SECONDS ?= 1800
COMPARE_JOBS ?= 4
COMPARE_ENGINE ?= abc bmc3
COMPARE_PATCHES := $(wildcard tests/cases/release_compare_*.patch)
COMPARE := python3 tests/release_compare/release_compare.py --commit $(RELEASE_COMMIT) \
	--depth $(COMPARE_DEPTHS) --seconds $(COMPARE_SECONDS) --jobs $(COMPARE_JOBS) --engine "$(COMPARE_ENGINE)"

release-compare:
ifneq ($(COMPARE_BRANCH),)
	rm -rf $(COMPARE_DIR)/$(COMPARE_BRANCH)/tree
	mkdir -p $(COMPARE_DIR)/$(COMPARE_BRANCH)/tree
	commit=$$(git rev-parse $(COMPARE_BRANCH)) && echo "$(COMPARE_BRANCH) is at $$commit" && \
		git archive $$commit rtl | tar -x -C $(COMPARE_DIR)/$(COMPARE_BRANCH)/tree
endif
	$(COMPARE) --rtl $(COMPARE_RTL) --units "$(COMPARE_UNITS)" \
		--work $(COMPARE_DIR)/$(or $(COMPARE_BRANCH),tree)

release-compare-seeded:
	test -n "$(COMPARE_PATCHES)" || { echo "release-compare-seeded: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(COMPARE_PATCHES); do \
		$(COMPARE) --rtl rtl --patch $$patch --expect-fail \
			--work $(COMPARE_DIR)/seeded/$$(basename $$patch .patch) || status=1; \
	done; \
	exit $$status

# GATING EQUIVALENCE
# Each unit whose clock gates changed is proved equal to an earlier release
# with registers paired by name: every clock gate becomes the enable of its
# registers, and an induction over cycles shows every register and output
# equal from registers that start equal. The equalizer and the sequencer
# merged gates after 1.1 and are proved against GATING_COMMIT. The equalizer
# changed by gating alone and is proved as it stands in rtl/. The sequencer
# also changed its chunk readiness for the sample FIFO after gating, so its
# proof reads the RTL of GATING_SEQUENCER_COMMIT, the merged gating alone.
# The sample FIFO's held lane-0 flags lost their clock gates after 1.3, and
# rtl/ is proved against the FIFO of GATING_FIFO_COMMIT with scan_en low.
# The removed gates' test enable loaded the flags in shift mode, where a
# scan flop takes its scan input whatever its enable. Each seeded patch
# changes one enable of the RTL that its unit's proof reads and must make
# that proof fail.
GATING_COMMIT := fb20a69
GATING_SEQUENCER_COMMIT := 8087a3f
GATING_FIFO_COMMIT := 444db4c
GATING_DIR := build/gating_equiv
GATING_SEQUENCER_RTL := $(GATING_DIR)/$(GATING_SEQUENCER_COMMIT)/rtl
GATING_PROOFS := dfe_equalizer:rtl dfe_sequencer:$(GATING_SEQUENCER_RTL) dfe_sample_fifo:rtl
GATING_SECONDS ?= 2700
GATING_PATCHES := $(wildcard tests/cases/gating_equiv_*.patch)
GATING_EQUIV := python3 tests/gating_equiv/gating_equiv.py --commit $(GATING_COMMIT) \
	--unit-commit dfe_sample_fifo=$(GATING_FIFO_COMMIT) --scan-low dfe_sample_fifo --seconds $(GATING_SECONDS)

gating-sequencer-rtl:
	rm -rf $(GATING_DIR)/$(GATING_SEQUENCER_COMMIT)
	mkdir -p $(GATING_DIR)/$(GATING_SEQUENCER_COMMIT)
	git archive $(GATING_SEQUENCER_COMMIT) rtl | tar -x -C $(GATING_DIR)/$(GATING_SEQUENCER_COMMIT)

gating-equiv: gating-sequencer-rtl
	status=0; \
	for proof in $(GATING_PROOFS); do \
		$(GATING_EQUIV) --rtl $${proof#*:} --units $${proof%%:*} --work $(GATING_DIR)/tree || status=1; \
	done; \
	exit $$status

gating-equiv-seeded: gating-sequencer-rtl
	test -n "$(GATING_PATCHES)" || { echo "gating-equiv-seeded: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(GATING_PATCHES); do \
		unit=$$(sed -n 's#^+++ b/rtl/\(.*\)\.sv$$#\1#p' $$patch); \
		rtl=$$(for proof in $(GATING_PROOFS); do test "$${proof%%:*}" = "$$unit" && echo $${proof#*:}; done); \
		if [ -z "$$rtl" ]; then echo "$$patch: $$unit has no gating proof" >&2; status=1; continue; fi; \
		$(GATING_EQUIV) --rtl $$rtl --units "$$unit" --patch $$patch --expect-fail \
			--work $(GATING_DIR)/seeded/$$(basename $$patch .patch) || status=1; \
	done; \
	exit $$status

# SAMPLE FIFO READ SIDE
# The FIFO of FIFO_RTL is compared with its release 1.1 version on what the
# feeder hands out, from reset to FIFO_COMPARE_DEPTH cycles, under the
# sequencer's rules. Each seeded patch changes one line of a scratch copy of
# FIFO_RTL and must make the comparison fail.
FIFO_RTL ?= rtl/dfe_sample_fifo.sv
FIFO_COMPARE_DIR := build/fifo_compare
FIFO_COMPARE_DEPTH ?= 7
FIFO_COMPARE_SEEDED_DEPTH ?= 8
FIFO_COMPARE_SECONDS ?= 1200
FIFO_COMPARE_ENGINE ?= abc bmc3
FIFO_COMPARE_PATCHES := $(wildcard tests/cases/fifo_compare_*.patch)
FIFO_COMPARE := python3 tests/fifo_compare/fifo_compare.py --commit fb20a69 --fifo $(FIFO_RTL) \
	--seconds $(FIFO_COMPARE_SECONDS) --engine "$(FIFO_COMPARE_ENGINE)"

fifo-compare:
	$(FIFO_COMPARE) --depth $(FIFO_COMPARE_DEPTH) --work $(FIFO_COMPARE_DIR)/tree

fifo-compare-seeded:
	test -n "$(FIFO_COMPARE_PATCHES)" || { echo "fifo-compare-seeded: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(FIFO_COMPARE_PATCHES); do \
		$(FIFO_COMPARE) --depth $(FIFO_COMPARE_SEEDED_DEPTH) --patch $$patch --expect-fail \
			--work $(FIFO_COMPARE_DIR)/seeded/$$(basename $$patch .patch) || status=1; \
	done; \
	exit $$status

# SAMPLE FIFO FLUSH BOUND
# Two proofs by induction over the sample FIFO and the sequencer's chunk
# schedule, with the readiness and the size of a chosen chunk and every
# other input free. The first shows that the feeder makes at most
# (n + 26) / 3 reads in any n cycles. The second shows, with the reads held
# to that and no two samples of a channel less than 22 cycles apart, that a
# requested flush is written within 104 cycles. Its accounts are proved in
# four stages, each assuming the ones before it. Each seeded patch changes
# one line of a scratch copy of the RTL and gives on its first line the
# proof that must then fail; a read budget of 12 thirds must fail as well.
FLUSH_BOUND_DIR := build/flush_bound
FLUSH_BOUND_SECONDS ?= 3600
FLUSH_BOUND_PATCHES := $(wildcard tests/cases/flush_bound_*.patch)
FLUSH_BOUND := python3 tests/flush_bound/flush_bound.py --seconds $(FLUSH_BOUND_SECONDS)
CLEAN_DIRS += $(FLUSH_BOUND_DIR)

flush-bound:
	$(FLUSH_BOUND) --proof reads --depth 6 --work $(FLUSH_BOUND_DIR)/reads
	for stage in 1 2 3 4; do \
		$(FLUSH_BOUND) --proof wait --set STAGE=$$stage --depth 3 --work $(FLUSH_BOUND_DIR)/wait_$$stage || exit 1; \
	done

flush-bound-seeded:
	test -n "$(FLUSH_BOUND_PATCHES)" || { echo "flush-bound-seeded: no patch found" >&2; exit 1; }
	status=0; \
	for patch in $(FLUSH_BOUND_PATCHES); do \
		args=$$(sed -n '1s/^# fails: //p' $$patch); \
		if [ -z "$$args" ]; then echo "$$patch: the first line names no proof" >&2; status=1; continue; fi; \
		$(FLUSH_BOUND) $$args --patch $$patch --expect-fail \
			--work $(FLUSH_BOUND_DIR)/seeded/$$(basename $$patch .patch) || status=1; \
	done; \
	$(FLUSH_BOUND) --proof reads --set CAP=12 --mode bmc --depth 20 --expect-fail \
		--work $(FLUSH_BOUND_DIR)/seeded/read_budget_12 || status=1; \
	exit $$status

# LAYOUT CHECKS
# The keep-out is checked in the placed DEF and again in the routed one. CI
# stops at placement and runs the placed checks alone.
layout-targets: build/flow/placed.def $(FINAL_DEF)
	python3 scripts/check_layout_targets.py --def build/flow/placed.def --routed-def $(FINAL_DEF)

layout-targets-placed: build/flow/placed.def
	python3 scripts/check_layout_targets.py --def build/flow/placed.def --chains build/flow/scan_chains.txt --placed-only

# The pins of release 1.3, which every later layout keeps, listed from the
# placed DEF of its release commit (PIN_LIST_DEF).
PIN_LIST_DEF ?=

pin-list:
	test -n "$(PIN_LIST_DEF)" || { echo "pin-list: PIN_LIST_DEF names no DEF" >&2; exit 1; }
	python3 scripts/pin_list.py --def $(PIN_LIST_DEF) --out flow/pins_release_1_3.tsv --release 1.3 --commit 444db4c
.PHONY: pin-list

# Each case edits a copy of the placed or the routed DEF or of the pending
# list, as its name says, and names on its first line the item that must fail.
LAYOUT_CASES := $(wildcard tests/cases/layout_targets_placed_*.sed tests/cases/layout_targets_routed_*.sed \
	tests/cases/layout_targets_pending_*.sed)
LAYOUT_CASE_DIR := build/layout_cases

layout-target-cases: build/flow/placed.def $(FINAL_DEF)
	mkdir -p $(LAYOUT_CASE_DIR)
	test -n "$(LAYOUT_CASES)" || { echo "layout-target-cases: no case found" >&2; exit 1; }
	for case in $(LAYOUT_CASES); do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$case); \
		test -n "$$expected" || { echo "$$case: the first line names no item" >&2; exit 1; }; \
		placed=build/flow/placed.def; routed=$(FINAL_DEF); pending=signoff/pending; \
		case $$name in \
			*_placed_*) original=$$placed; edited=$(LAYOUT_CASE_DIR)/$$name.def; placed=$$edited ;; \
			*_pending_*) original=$$pending; edited=$(LAYOUT_CASE_DIR)/$$name.pending; pending=$$edited ;; \
			*) original=$$routed; edited=$(LAYOUT_CASE_DIR)/$$name.def; routed=$$edited ;; \
		esac; \
		sed -f $$case $$original > $$edited; \
		if cmp -s $$original $$edited; then echo "$$name: the edit changed nothing" >&2; exit 1; fi; \
		if python3 scripts/check_layout_targets.py --def $$placed --routed-def $$routed --pending $$pending \
			> $(LAYOUT_CASE_DIR)/$$name.txt; then echo "$$name: the check passed" >&2; exit 1; fi; \
		grep "^FAIL $$expected:" $(LAYOUT_CASE_DIR)/$$name.txt \
			|| { echo "$$name: no failure of '$$expected'" >&2; cat $(LAYOUT_CASE_DIR)/$$name.txt; exit 1; }; \
		if grep -q '^FAIL check ran to the end' $(LAYOUT_CASE_DIR)/$$name.txt; then \
			echo "$$name: the check stopped early" >&2; exit 1; fi; \
	done
	@echo "layout-target-cases: $(words $(LAYOUT_CASES)) cases failed as expected"

picture: doc/layout_placed.png doc/layout_routed.png

doc/layout_placed.png: build/flow/placed.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/flow/placed.def PNG=$@ openroad -gui -exit scripts/layout_picture.tcl
	convert $@ -colors 32 -strip $@

doc/layout_routed.png: $(FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PNG=$@ openroad -gui -exit scripts/layout_picture.tcl
	convert $@ -colors 32 -strip $@

# The clk tree of the routed DEF over its floorplan, for the section Clocks
# of the specification.
CLOCK_PICTURE_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PYTHON_EXE ?= /opt/eda/bin/python

# The DEF is not a prerequisite, so that a DEF of another build folder is
# drawn as it stands and never rebuilt.
clock-picture: scripts/clock_picture.py
	test -f $(FINAL_DEF) || { echo "clock-picture: $(FINAL_DEF) does not exist" >&2; exit 1; }
	$(PYTHON_EXE) scripts/clock_picture.py $(FINAL_DEF) doc/clock_tree.png \
		--lef $(CLOCK_PICTURE_LEF)/sg13g2_stdcell.lef --lef $(CLOCK_PICTURE_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	convert doc/clock_tree.png -colors 32 -strip doc/clock_tree.png

# The global route of a tree-stage DEF over its floorplan, redrawn with the
# placement's layer adjustments, for a release's congestion record. The
# release 1.3 picture was drawn with CONGESTION_DEF set to the tree-stage DEF
# of a clean build of 444db4c (build/base/flow/cts.def there) and
# CONGESTION_PNG=doc/congestion_release_1_3.png.
CONGESTION_DEF ?= build/flow/cts.def
CONGESTION_PNG ?= doc/congestion_release_1_4.png

congestion-picture: flow/congestion_picture.tcl flow/routing.tcl
	test -f $(CONGESTION_DEF) || { echo "congestion-picture: $(CONGESTION_DEF) does not exist" >&2; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(CONGESTION_DEF) PNG=$(CONGESTION_PNG) FLOW_HOME=$(FLOW_HOME) \
		SRAM_LEF=$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		openroad -threads 8 -gui -exit flow/congestion_picture.tcl
	convert $(CONGESTION_PNG) -colors 32 -strip $(CONGESTION_PNG)

# The spare cells, moved pins and rerouted nets of the metal-only ECO over
# the routed layout, for the integration notes.
eco-picture: scripts/eco_picture.py $(ECO_LIST)
	test -f $(FINAL_DEF) || { echo "eco-picture: $(FINAL_DEF) does not exist" >&2; exit 1; }
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL_DEF) $(ECO_LIST) doc/eco_picture.png \
		--lef $(CLOCK_PICTURE_LEF)/sg13g2_stdcell.lef --lef $(CLOCK_PICTURE_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	convert doc/eco_picture.png -colors 32 -strip doc/eco_picture.png

# HAND-OFF CHECKS
# The abstract is compared with the routed database before the manifest is
# written, so a manifest stands only for views that passed.
ABSTRACT_REPORT := $(HANDOFF_WORK)/abstract_check.txt
SPEF_SCALE_REPORT := $(HANDOFF_WORK)/spef_scale_check.txt
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

handoff: $(ABSTRACT_REPORT) $(SPEF_SCALE_REPORT) $(HANDOFF_MANIFEST)

$(ABSTRACT_REPORT): $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DEF) flow/config.mk scripts/check_abstract.py
	python3 scripts/check_abstract.py --lef $< --def $(HANDOFF_DEF) > $@ || { cat $@; exit 1; }
	tail -n 1 $@

# The slow and fast SPEF keep the unit of 1 PF, with every value scaled. The
# largest net's total and its largest capacitance must equal the typical
# SPEF's times the corner's factor.
SPEF_SCALE_ARGS = --typical $(HANDOFF_DIR)/$(DESIGN)_typ.spef

$(SPEF_SCALE_REPORT): $(HANDOFF_SPEF) scripts/check_spef_scale.py
	mkdir -p $(@D)
	python3 scripts/check_spef_scale.py $(SPEF_SCALE_ARGS) \
		--scaled slow $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(CAP_SCALE_slow) \
		--scaled fast $(HANDOFF_DIR)/$(DESIGN)_fast.spef $(CAP_SCALE_fast) > $@ || { cat $@; exit 1; }
	tail -n 1 $@

# Each case edits a copy of the typical SPEF, which is then checked as the
# slow one, and names on its first line the item that must fail.
SPEF_CASES := $(wildcard tests/cases/spef_*.sed)

spef-scale-cases: $(HANDOFF_DIR)/$(DESIGN)_typ.spef scripts/check_spef_scale.py
	mkdir -p $(HANDOFF_WORK)/cases
	test -n "$(SPEF_CASES)" || { echo "spef-scale-cases: no case found" >&2; exit 1; }
	for case in $(SPEF_CASES); do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$case); \
		test -n "$$expected" || { echo "$$case: the first line names no item" >&2; exit 1; }; \
		sed -f $$case $< > $(HANDOFF_WORK)/cases/$$name.spef; \
		if cmp -s $< $(HANDOFF_WORK)/cases/$$name.spef; then echo "$$name: the edit changed nothing" >&2; exit 1; fi; \
		if python3 scripts/check_spef_scale.py $(SPEF_SCALE_ARGS) \
			--scaled slow $(HANDOFF_WORK)/cases/$$name.spef $(CAP_SCALE_slow) > $(HANDOFF_WORK)/cases/$$name.txt; then \
			echo "$$name: the check passed" >&2; exit 1; fi; \
		grep "^FAIL $$expected:" $(HANDOFF_WORK)/cases/$$name.txt \
			|| { echo "$$name: no failure of '$$expected'" >&2; cat $(HANDOFF_WORK)/cases/$$name.txt; exit 1; }; \
		if grep -q '^FAIL check ran to the end' $(HANDOFF_WORK)/cases/$$name.txt; then \
			echo "$$name: the check stopped early" >&2; exit 1; fi; \
	done
	@echo "spef-scale-cases: $(words $(SPEF_CASES)) cases failed as expected"

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(ABSTRACT_REPORT) $(SPEF_SCALE_REPORT) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ $(HANDOFF_VIEWS)

# Each case edits a copy of the abstract and names on its first line the
# item that must fail.
ABSTRACT_CASES := $(wildcard tests/cases/abstract_*.sed)

abstract-cases: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_WORK)/cases
	test -n "$(ABSTRACT_CASES)" || { echo "abstract-cases: no case found" >&2; exit 1; }
	for case in $(ABSTRACT_CASES); do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$case); \
		test -n "$$expected" || { echo "$$case: the first line names no item" >&2; exit 1; }; \
		sed -f $$case $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_WORK)/cases/$$name.lef; \
		if cmp -s $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_WORK)/cases/$$name.lef; then \
			echo "$$name: the edit changed nothing" >&2; exit 1; fi; \
		if python3 scripts/check_abstract.py --lef $(HANDOFF_WORK)/cases/$$name.lef --def $(HANDOFF_DEF) \
			> $(HANDOFF_WORK)/cases/$$name.txt; then echo "$$name: the check passed" >&2; exit 1; fi; \
		grep "^FAIL $$expected:" $(HANDOFF_WORK)/cases/$$name.txt \
			|| { echo "$$name: no failure of '$$expected'" >&2; cat $(HANDOFF_WORK)/cases/$$name.txt; exit 1; }; \
		if grep -q '^FAIL check ran to the end' $(HANDOFF_WORK)/cases/$$name.txt; then \
			echo "$$name: the check stopped early" >&2; exit 1; fi; \
	done
	@echo "abstract-cases: $(words $(ABSTRACT_CASES)) cases failed as expected"

# INTEGRATION TABLES
# The pin, clock, scan and spare tables of the integration notes are written
# from the routed database, the hand-off sessions and the record of the scan
# stitching, and committed.
INTEGRATION_TABLES := doc/integration_pins.rst doc/integration_clocks.rst doc/integration_scan.rst \
	doc/integration_spares.rst

integration-doc: $(INTEGRATION_TABLES)

$(INTEGRATION_TABLES) &: $(HANDOFF_DEF) $(HANDOFF_SDCS) $(HANDOFF_LATENCY) $(HANDOFF_MANIFEST) \
		build/flow/scan_chains.txt $(ECO_LIST) scripts/integration_tables.py
	python3 scripts/integration_tables.py --def $(HANDOFF_DEF) \
		--func-sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc --shift-sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
		--latency $(filter %/latency_func_slow.txt %/latency_func_typ.txt %/latency_func_fast.txt,$(HANDOFF_LATENCY)) \
		--manifest $(HANDOFF_MANIFEST) --chains build/flow/scan_chains.txt --eco-list $(ECO_LIST) \
		--pins doc/integration_pins.rst --clocks doc/integration_clocks.rst --scan doc/integration_scan.rst \
		--spares doc/integration_spares.rst

# SPECIFICATION TARGETS
# Clock gating, scan and the decision loop, which sign-off does not measure,
# on the hand-off netlist with the slow corner's parasitics.
TARGET_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN).v
TARGET_SPEF ?= $(HANDOFF_DIR)/$(DESIGN)_slow.spef

signoff-targets: $(TARGET_NETLIST) $(TARGET_SPEF)
	python3 scripts/check_signoff_targets.py --netlist $(TARGET_NETLIST) --spef $(TARGET_SPEF) \
		--cell-lib $(SLOW_LIB) --sram-lib $(SRAM_SLOW_LIB) \
		--sdc func=$(FUNC_SDC) --sdc shift=constraints/shift.sdc --work build/signoff_targets

clean:
	rm -rf $(CLEAN_DIRS)
