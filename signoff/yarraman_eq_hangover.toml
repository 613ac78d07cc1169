include = ["signoff/yarraman_eq.limits.toml", "signoff/yarraman_eq.power.toml"]
design = "eco/hangover.json"
patience = 3

[files]
synth = "build/hangover/synth/yarraman_eq.v"
def = "build/hangover/layout/yarraman_eq.def"
gds = "build/hangover/fill/yarraman_eq.gds"

# the guard revision's routed layout, whose cells and base layers the change keeps
[frozen]
start = "build/guard/layout/yarraman_eq.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# crossings between clk and reg_clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regctl.done", "u_regctl.idle"]
reason = "request, done and idle levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
reason = "fields held from the accepted request until the access ends; the main side captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regctl.rdata"]
reason = "read data held from done until the next access; the port loads reg_rdata only after the synchronized done"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized in both directions before it reaches the SRAM launch registers and the main domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode hands both reset pins straight to the flops while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by the tester for the whole of each mode"

# the small views committed for the release, as make commit-views copies them
[[rebuilt]]
committed = "views/hangover/*.lef"
built = "build/hangover/views/*.lef"

[[rebuilt]]
committed = "views/hangover/*.lib"
built = "build/hangover/views/*.lib"

[[rebuilt]]
committed = "views/hangover/*.sdc"
built = "build/hangover/views/*.sdc"

[[rebuilt]]
committed = "views/hangover/*.csv"
built = "build/hangover/views/*.csv"

# the extra rules of the kit's deck take over an hour on this die, and a release leaves them out above
# 10,000 cells
[decks]
extra_rules = false
