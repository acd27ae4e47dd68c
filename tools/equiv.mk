# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs copied one level below.
EQCHECK_DIR := $(shell readlink -f build)/equiv

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SLOW_LIB) $(EQCHECK_DIR)/in/cells.lib
	cp $(SRAM_SLOW_LIB) $(EQCHECK_DIR)/in/sram.lib
	cp -r $(SYNTH_DIR)stages $(EQCHECK_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQCHECK_DIR)/job.yaml

	gatesyn ref --top $(DESIGN) --lib $(EQCHECK_DIR)/in/cells.lib --lib $(EQCHECK_DIR)/in/sram.lib \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
		-o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { cat $(EQCHECK_DIR)/ref.log; exit 1; }

# The chains drive scan_out only after layout, so it goes from a copy of the
# netlist as it does from the reference.
	sed -e '0,/);/ s/, *scan_out\b//' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
		$(SYNTH_NETLIST) > $(EQCHECK_DIR)/in/net.v
	grep -q '^  wire \[7:0\] scan_out;' $(EQCHECK_DIR)/in/net.v \
		|| { echo "equiv: scan_out is still a port of the netlist copy" >&2; exit 1; }

	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -n 20 eqcheck.log; exit 1; }
	grep 'Verdict' $(EQCHECK_DIR)/eqcheck.log
