include = ["signoff/palila_nmpc_compact.limits.toml", "signoff/palila_nmpc_compact.power.toml"]
name = "palila_nmpc_compact_eco"
design = "build/compact/eco_tree/design.eco.json"
patience = 3

# Revision B: the patches of eco/ on a copy of the tree, and the functional ECO on the
# base revision's routed layout (make functional-eco)
[files]
synth = "build/compact/flow/results/ihp-sg13g2/palila_nmpc/functional/1_2_yosys.v"
def = "build/compact/flow/palila_nmpc.functional.def"
gds = "build/compact/flow/results/ihp-sg13g2/palila_nmpc/functional/6_final.gds"

# Revision B changes only the wiring: every cell, the clock tree and every layer
# below Metal1 stay as the base layout left them
[frozen]
start = "build/compact/flow/palila_nmpc.eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "revision B is wired from spare cells of the base, on Metal1 to Metal5 and their vias alone"

# At most 250 cells added, removed, resized or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 250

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

# The functional budgets stand in shift mode too, where the same SDC lines are read
[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "state_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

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

# Clock-domain crossings of the packet path and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_port.u_core_link.in_read_gray", "u_port.u_core_link.out_write_gray", "u_port.u_link.in_write_gray", "u_port.u_link.out_read_gray"]
reason = "Gray-coded buffer pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.u_core_reset.ack", "u_port.u_core_reset.episode", "u_port.u_fabric_reset.ack", "u_port.u_fabric_reset.episode"]
reason = "reset-episode and acknowledge levels of the packet path's reset handshake, each held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_port.u_in_store.g_word[*].word_q", "u_port.u_out_store.g_word[*].word_q"]
reason = "buffer words are read only behind the synchronized write pointer, which moves after the word is written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.sync_stage"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through its synchronizer"
