include = "signoff/palila_nmpc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/palila_nmpc/base/1_2_yosys.v"
def = "build/flow/palila_nmpc.final.def"
gds = "build/flow/results/ihp-sg13g2/palila_nmpc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
extra_rules = false

# Port budgets that the specification leaves to the block
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_*", "scan_fabric_*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
