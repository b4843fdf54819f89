include = "signoff/rxquad_150.limits.toml"
design = "designs/rxquad_150.json"
patience = 2

# The 150 MHz grade: the partition at 16 one-bit lags with the sample clock
# at 6.666 ns, built under build/150 from the same sources.
# a finished build can be judged from a copy with -D build=FOLDER
[vars]
build = "build/150/rxquad"

[files]
synth = "$build/synth/rxquad.v"
def = "$build/pnr/12_final.def"
gds = "$build/gds/rxquad.gds"

# the kit's behavioural core behind the kit's pins, with one cell that the testbench can hold stuck
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[mode]]
name = "func"
sdc = ["constraints/rxquad_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxquad_150_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rxquad_150_bist.sdc"]

[power]
workload = "test=virus"
mode = "func"

# every partition port meets a top register within 60% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan is stitched after placement, so the RTL has only the ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the top holds the partition's resets in scan mode, so the partition reads no scan_mode of its own; the port keeps both levels' scan controls alike"

# march timing, the request chain and memory contents after a march, which the top's pins hide
[[extra_bench]]
top = "rxquad_tb"
files = ["tb/calcorr_model.sv", "tb/rxquad_tb.sv"]
plusargs = ["+part=0", "+part=3"]
defines = ["CALCORR_ONEBIT_LAGS=16"]
