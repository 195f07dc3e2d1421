include = "signoff/gravina_pda.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gravina_pda/synth/gravina_pda.v"
def = "build/gravina_pda/flow/results/6_final.def"
gds = "build/gravina_pda/gds/gravina_pda.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "mbist" }
