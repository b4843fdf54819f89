include = "signoff/calcorr.limits.toml"
design = "design.json"
patience = 4

# a finished build can be judged from a copy with -D build=FOLDER
[vars]
build = "build/calcorr"
partition = "build/rxquad"

[files]
synth = "$build/synth/calcorr.v"
def = "$build/pnr/12_final.def"
gds = "$build/gds/calcorr.gds"

# the kit's behavioural core behind the kit's pins, with one cell that the testbench can hold stuck
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[mode]]
name = "func"
sdc = ["constraints/calcorr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calcorr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/calcorr_bist.sdc"]

[power]
workload = "test=virus"
mode = "func"

# the routed partition's views
[[macro]]
name = "rxquad"
lef = "$partition/views/rxquad.lef"
gds = "$partition/gds/rxquad.gds"
lib = { slow = "$partition/views/rxquad_slow.lib", typical = "$partition/views/rxquad_typ.lib", fast = "$partition/views/rxquad_fast.lib" }

# the read clock of the readout FIFO during memory BIST
[[timing.clock]]
name = "clk_fifo_rd"
modes = ["bist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# test access port, driven and sampled by the tester on tck
[[timing.port]]
name = "tms"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

# scan pins take the tester's share of a shift cycle
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 40

# scan is stitched after placement, with lockup latches at partition and clock boundaries
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "g_partition_lockup*"]
reason = "lockup latches between scan chain segments of different clocks or partitions"

# crossings
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_sample_n", "rst_link_n"]
reason = "outside pins, released through a reset synchronizer of their own domain"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_test.u_mbist.hold_reset"]
reason = "the memory test holds both functional domains in reset from the test clock, and each release is synchronized in its own domain"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_reset_east.held_n"]
to = ["u_link.u_sample_up.stage"]
reason = "the assertion drops the packet decoder's enable through u_sample_up at any point of clk_link, which can upset the decoder at that edge. The reset handshake raises link_clear within three link edges, at least one edge before the four stages open the input again, and link_clear returns the decoder to its hunt state with nothing pending and its counters cleared"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_test.u_tap.state", "u_test.u_tap.instruction", "u_test.u_tap.instruction_shift", "u_test.u_tap.data_shift", "u_test.u_tap.tdo", "u_test.u_mbist.state", "u_test.u_mbist.hold_reset", "u_test.u_mbist.clock_select", "u_test.u_mbist.active", "u_test.u_mbist.run", "u_test.u_mbist.armed", "u_test.u_mbist.result_valid", "u_test.u_mbist.fail_hold", "u_test.u_mbist.u_link_on.stage", "u_test.u_mbist.u_sample_on.stage", "u_test.u_mbist.g_done[*].u_done.stage"]
reason = "IEEE 1149.1 test reset, released at any point of tck. At the release the TAP is in Test-Logic-Reset with IDCODE, so MBIST is not selected, and at the next edge every register listed takes its reset value again but the TAP's state, which moves to Run-Test/Idle if tms is low, and the first stages of the u_link_on and done synchronizers, which sample their inputs as at any other edge. Either outcome is legal, because link_on and the done flags are read only after an instruction scan has selected MBIST"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cfg_crossing.acknowledge", "u_link.u_cfg_crossing.request", "u_link.u_error_crossing.acknowledge", "u_link.u_error_crossing.request", "u_link.u_reset_handshake.link_acknowledge", "u_link.u_reset_handshake.link_answered", "u_link.u_reset_handshake.sample_acknowledge", "u_link.u_reset_handshake.sample_answered"]
reason = "request and acknowledge of the four-phase handshakes between the sample and link domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_fifo.read_gray", "u_link.u_fifo.write_gray"]
reason = "Gray-coded pointers of the readout FIFO, which move one bit at a time. A reset of one side clears its pointer in one step, and the reset handshake's clear on the other side blocks that side's reads or writes no later than the edge at which the jump can first be used, and then clears its copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_mbist.run", "u_test.u_mbist.clock_select", "u_test.u_fifo_clock.output_select", "u_test.u_fifo_clock.enable_a", "u_mbist.done", "u_rxquad*.bist_done"]
reason = "memory test start, clock switch and done flags between the test clock and the functional clocks"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_cfg_crossing.held_data", "u_link.u_error_crossing.held_data"]
reason = "held configuration items and error counters, loaded when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_rxquad*.bist_fail"]
reason = "memory test failure flags, held until done and captured after the synchronized done"

# The top engine shares the FIFO SRAM's BIST port, whose clock is the read
# clock: clk_link in operation and clk_sample during the memory test. The
# wrapper's read flag, which enables its read-data register's clock gate,
# takes the engine's read enable on the same clock.
[[crossing]]
scheme = "other"
from = ["u_mbist.bist_en", "u_mbist.bist_rd_en", "u_mbist.bist_rd_addr", "u_link.u_fifo.u_sram.rd_data"]
to = ["u_link.u_fifo.u_sram.u_mem", "u_link.u_fifo.u_sram.read_done", "u_mbist.fail"]
reason = "the engine drives and compares the FIFO SRAM only during the memory test, when its read port runs on clk_sample; otherwise the engine is idle with bist_en low and its flags clear at the next start"

# While MBIST holds the link domain in reset, the FIFO's read port runs on
# clk_sample through the clock mux, so the link-side registers around it are still.
[[crossing]]
scheme = "other"
modes = ["bist"]
from = ["u_link.u_fifo.read_enable", "u_link.u_fifo.read_address", "u_link.u_fifo.u_sram.rd_data"]
reason = "the memory test reads the FIFO SRAM on clk_sample through the clock mux while the link domain is held in reset"
