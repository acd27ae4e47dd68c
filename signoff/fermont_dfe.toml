include = "signoff/fermont_dfe.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]
patience = 2

[files]
synth = "build/synth/fermont_dfe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by location after the first global placement, so the RTL leaves scan_in open and scan_out at 0"

# The locked bench never drives b1 to a limit, so this bench loads it there
# to test the loop's clamped b1 multiples.
[[extra_bench]]
top = "dfe_clamp_tb"
files = ["model/dfe_model.sv", "tb/dfe_tb_pkg.sv", "tb/dfe_tb_if.sv", "tb/dfe_bench_env.sv",
         "tb/dfe_bench_tests.sv", "tests/bench/dfe_clamp_tb.sv"]
plusargs = ["+seed=1"]

# The locked bench has no run in which a chunk, a burst end, an overflow, a
# disable, a reset, a scan shift, a lost mark or a draining write queue meets
# a sample held in the FIFO's lane 0, so this bench makes each of them happen.
[[extra_bench]]
top = "dfe_fifo_hold_tb"
files = ["model/dfe_model.sv", "tb/dfe_tb_pkg.sv", "tb/dfe_tb_if.sv", "tb/dfe_bench_env.sv",
         "tb/dfe_bench_tests.sv", "tests/bench/dfe_fifo_hold_tb.sv"]
plusargs = ["+test=chunk_start", "+test=burst_end", "+test=overflow", "+test=disable", "+test=reset",
            "+test=scan", "+test=flush_race", "+test=lost_mark", "+test=queue_edge"]

# The locked bench overflows a channel only after two chunks, so no run
# aborts a burst by an overflow strictly inside its preamble. This bench
# stalls the output in the first chunk of a burst with a preamble of 65 and
# then 128 symbols, so that the overflow leaves 64 training decisions.
[[extra_bench]]
top = "dfe_flush_tb"
files = ["model/dfe_model.sv", "tb/dfe_tb_pkg.sv", "tb/dfe_tb_if.sv", "tb/dfe_bench_env.sv",
         "tb/dfe_bench_tests.sv", "tests/bench/dfe_flush_tb.sv"]
plusargs = ["+test=preamble_overflow"]

# The locked bench closes no channel while a moved modem waits on it, starts
# no invalid burst behind a held last sample, and never times a last chunk
# whose margin lies in the next burst. This bench sets up each of these cases.
[[extra_bench]]
top = "dfe_sequencer_tb"
files = ["model/dfe_model.sv", "tb/dfe_tb_pkg.sv", "tb/dfe_tb_if.sv", "tb/dfe_bench_env.sv",
         "tb/dfe_bench_tests.sv", "tests/bench/dfe_sequencer_tb.sv"]
plusargs = ["+test=moved_close_disable", "+test=moved_close_overflow", "+test=moved_close_mark",
            "+test=moved_close_both", "+test=invalid_behind_held", "+test=next_burst_margin"]

# The locked bench writes CTRL and PREAMBLE only between bursts, holds rst_n
# low for several edges and checks the switch gap only behind a backlog. This
# bench writes both at channel switches, times every switch after chunks of 1
# to 6 symbols and pulses rst_n for one edge while a burst moves between slots.
[[extra_bench]]
top = "dfe_switch_tb"
files = ["model/dfe_model.sv", "tb/dfe_tb_pkg.sv", "tb/dfe_tb_if.sv", "tb/dfe_bench_env.sv",
         "tb/dfe_bench_tests.sv", "tests/bench/dfe_switch_tb.sv"]
plusargs = ["+test=ctrl_at_switch", "+test=preamble_at_switch", "+test=short_chunks", "+test=short_reset"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access gets the response OKAY, as the interface document's register section states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored, as the interface document's register section states"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each command reads the built files directly or keeps make from remaking
# them, so that the copy of the build is never laid out again.
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py"
command = "make scan-shift SCAN_NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/scan_chains.txt"
says = "bits wrong"
needs = ["build/flow/final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "sram_enable_scan_cut"
build = "python3 tests/faults/sram_enable_scan_cut.py"
command = "make scan-shift SCAN_NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/scan_chains.txt"
says = "SRAM accesses while scan_en was high"
needs = ["build/flow/final.v", "build/flow/scan_chains.txt"]

[[fault]]
patch = "tests/faults/xcheck_bvalid_no_reset.patch"
command = "make xcheck-rtl"
says = "s_axi_bvalid is x"

[[fault]]
patch = "tests/faults/layout_targets_settings.patch"
command = "python3 scripts/check_layout_targets.py"
says = "FAIL setting FLOORPLAN_KEEPOUT"
needs = ["build/flow/placed.def", "build/flow/final.def", "build/flow/scan_chains.txt"]

[[fault]]
name = "routed_keepout_open"
build = "sed -i -f tests/cases/layout_targets_routed_no_obstructions.sed build/flow/final.def"
command = "python3 scripts/check_layout_targets.py"
says = "FAIL keep-out blocks Metal1 in the routed DEF"
needs = ["build/flow/placed.def", "build/flow/final.def", "build/flow/scan_chains.txt"]

[[fault]]
name = "spare_input_open"
build = "sed -i -f tests/cases/layout_targets_placed_spare_open_input.sed build/flow/placed.def"
command = "python3 scripts/check_layout_targets.py"
says = "FAIL every spare input tied through a spare tie cell"
needs = ["build/flow/placed.def", "build/flow/final.def", "build/flow/scan_chains.txt"]

[[fault]]
name = "spef_unscaled"
build = "cp build/handoff/fermont_dfe_typ.spef build/handoff/fermont_dfe_slow.spef"
command = "python3 scripts/check_spef_scale.py --typical build/handoff/fermont_dfe_typ.spef --scaled slow build/handoff/fermont_dfe_slow.spef 1.12"
says = "FAIL slow net total"
needs = ["build/handoff/fermont_dfe_typ.spef", "build/handoff/fermont_dfe_slow.spef"]

[[fault]]
name = "ungated_register"
build = "python3 tests/faults/ungated_register.py"
command = "make -o build/handoff/fermont_dfe.v -o build/handoff/fermont_dfe_slow.spef signoff-targets"
says = "ungated in u_equalizer.u_lms.g_feedback_tap["
needs = ["build/handoff/fermont_dfe.v", "build/handoff/fermont_dfe_slow.spef"]

[[fault]]
patch = "tests/faults/targets_port_register_missing.patch"
command = "make -o build/handoff/fermont_dfe.v -o build/handoff/fermont_dfe_slow.spef signoff-targets"
says = "ungated in u_sample_fifo: 1"
needs = ["build/handoff/fermont_dfe.v", "build/handoff/fermont_dfe_slow.spef"]

[[fault]]
name = "abstract_moved_pin"
build = "sed -i -f tests/cases/abstract_moved_pin.sed build/handoff/fermont_dfe.lef"
command = "python3 scripts/check_abstract.py --lef build/handoff/fermont_dfe.lef --def build/flow/final.def"
says = "FAIL pin positions"
needs = ["build/handoff/fermont_dfe.lef", "build/flow/final.def"]

[[fault]]
name = "read_buffer_overload"
build = "python3 tests/faults/read_buffer_overload.py"
command = "make -o build/handoff/fermont_dfe.v -o build/handoff/fermont_dfe_slow.spef signoff-targets"
says = "FAIL SRAM read paths (func, slow corner)"
needs = ["build/handoff/fermont_dfe.v", "build/handoff/fermont_dfe_slow.spef"]
