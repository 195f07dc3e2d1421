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

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board loads of the slower outputs: a trace to the next module chip or controller
[[timing.port]]
name = "ring_out"
load_ff = 5000

[[timing.port]]
name = "status"
load_ff = 5000

# test modes: the tester drives inputs 5 to 20 ns after the shift clock's rising
# edge and strobes outputs 20 ns before the next one
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "trigger"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "ring_sel"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "out_data*"
modes = ["capture"]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["shift", "capture"]
load_ff = 10000

# the tester's clock in shift, virtual, with the pad clocks' edges
[[timing.clock]]
name = "tester"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
