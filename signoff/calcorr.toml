include = "signoff/calcorr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/calcorr/synth/calcorr.v"
def = "build/calcorr/pnr/final.def"
gds = "build/calcorr/final.gds"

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
