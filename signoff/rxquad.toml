include = "signoff/rxquad.limits.toml"
design = "designs/rxquad.json"
patience = 2

[files]
synth = "build/rxquad/synth/rxquad.v"
def = "build/rxquad/pnr/final.def"
gds = "build/rxquad/final.gds"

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
