include = "signoff/comino_acq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/comino_acq.v"
def = "build/flow/final/comino_acq.def"
gds = "build/flow/final/comino_acq.gds"

[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
