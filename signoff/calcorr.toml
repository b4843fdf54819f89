include = "signoff/calcorr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/calcorr/synth/calcorr.v"
def = "build/calcorr/pnr/12_final.def"
gds = "build/calcorr/gds/calcorr.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
lef = "build/rxquad/views/rxquad.lef"
gds = "build/rxquad/gds/rxquad.gds"
lib = { slow = "build/rxquad/views/rxquad_slow.lib", typical = "build/rxquad/views/rxquad_typ.lib", fast = "build/rxquad/views/rxquad_fast.lib" }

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
