SYNTH_DIR := $(dir $(SYNTH_NETLIST))

synth: $(SYNTH_NETLIST)

SYNTH_LIKE ?=

$(SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) design.json $(RTL_FILES) $(SYNTH_LIKE)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_LIKE=$(SYNTH_LIKE) \
	SLOW_LIB=$(SLOW_LIB) SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) TECH_LEF=$(TECH_LEF) \
	gatesyn --run-record $(SYNTH_DIR)run.json tools/synth.tcl > $(SYNTH_DIR)synth.log 2>&1 \
		|| { grep -E '^(ERROR|Warning: \[SDC)' $(SYNTH_DIR)synth.log; tail -n 3 $(SYNTH_DIR)synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04|SDC|OUT|PROOF)' $(SYNTH_DIR)synth.log || true

# units
	awk '/^=== / { unit = ($$2 == "design") ? "total" : $$2 } \
		$$NF == "cells" { cells[unit] = $$1; area[unit] = $$2; order[++count] = unit } \
		/ sg13g2_s?df/ { registers[unit] += $$1 } \
		END { printf "%-28s %8s %10s %12s\n", "unit", "cells", "registers", "area_um2"; \
		      for (i = 1; i <= count; i++) { u = order[i]; \
		          printf "%-28s %8d %10d %12.1f\n", u, cells[u], registers[u], area[u] } }' \
		$(SYNTH_DIR)cells_by_unit.txt > $(SYNTH_DIR)units.txt
	cat $(SYNTH_DIR)units.txt $(SYNTH_DIR)results.txt
