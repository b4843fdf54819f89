include = ["signoff/rxquad.limits.toml", "signoff/rxquad_eco_removed.toml"]
name = "rxquad"
design = "designs/rxquad.json"
patience = 2

# release 1.1: the march restart fix as an ECO on release 1.0's routed partition
[vars]
build = "build/rxquad"

[files]
synth = "$build/eco/synth/rxquad.v"
def = "$build/pnr/15_eco_final.def"
gds = "$build/eco/gds/rxquad.gds"

[frozen]
start = "$build/pnr/12_final.def"
keep = ["pins", "outline", "placement"]

# the ECO's own targets: every start cell keeps its place and its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rxquad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxquad_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rxquad_bist.sdc"]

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
