include = "signoff/yarraman_eq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/yarraman_eq.v"
def = "build/final/yarraman_eq.def"
gds = "build/final/yarraman_eq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/yarraman_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yarraman_eq.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# scan shift keeps the functional ports' budgets, so that no endpoint is left unconstrained in that mode
[[timing.port]]
name = ["smp_*", "tag_*"]
modes = ["shift"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
