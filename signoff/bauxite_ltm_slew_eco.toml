include = "signoff/bauxite_ltm.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/slew.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/slew.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# the testbench's macro models take a stuck bit through a plusarg and otherwise act as the kit's
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# the chip lands a TopVia2 array on each of the 4 x 4 um tap pins that eco/supply_eco.tcl makes at the
# TopMetal1 strap ends; the feed points are their centres
[timing]
# the release's maximum transition, which constraints/slew.sdc sets in every mode
max_slew_ns = 1.0

[power]
mode = "func"
corner = "$power_corner"
# The power step weighs the SRAMs' read and write tables by the product of the enables' duty cycles, as
# if they were independent, but the wrappers drive A_MEN with every read and write: a read counts a third
# and a streaming access a sixty-fourth. These figures add what it misses, from the access counts of the
# refresh window at the fast view (make macro-power): 4.88 mW a grid bank counted, 2.02 mW seen.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.86
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.02
workload = "test=workload"
from_ns = "$window_from"
to_ns = "$window_to"
sources.VDD = [
  ["TopMetal1", 700.08, 2.0], ["TopMetal1", 700.08, 1037.5],
  ["TopMetal1", 2020.08, 2.0], ["TopMetal1", 2020.08, 1037.5],
  ["TopMetal1", 3460.08, 2.0], ["TopMetal1", 3460.08, 1037.5],
]
sources.VSS = [
  ["TopMetal1", 640.08, 2.0], ["TopMetal1", 640.08, 1037.5],
  ["TopMetal1", 2080.08, 2.0], ["TopMetal1", 2080.08, 1037.5],
  ["TopMetal1", 3400.08, 2.0], ["TopMetal1", 3400.08, 1037.5],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low"


# The kit's extra rule decks are left out, as a release leaves them out above 10,000 cells. On this
# 4.2 mm2 die the front-end and latch-up decks ran for over 100 minutes without finishing; the four
# extra decks that did finish on the first routed layout found nothing.
[decks]
extra_rules = false

# asynchronous inputs and clock domain crossings, as the specification's register bus section gives them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2", "u_apb_if.u_core_reset_sync.sync_stage1", "u_apb_if.u_core_reset_sync.sync_stage2"]
reason = "the core reset pin, asserted asynchronously and released through a two-flop synchronizer on clk, and on apb_pclk for the core-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_if.u_bus_reset_sync.sync_stage1", "u_apb_if.u_bus_reset_sync.sync_stage2"]
reason = "the register bus reset pin, released through a two-flop synchronizer on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.hs_req", "u_regs.hs_ack", "u_regs.commit_pending", "u_regs.status_level", "u_regs.event_toggle", "u_bist.bist_done", "u_bist.bist_fail", "u_bist.fail_bits"]
reason = "the handshake's request and acknowledge, the status levels, the event toggles and the BIST results, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.address_word", "u_apb_if.hs_write", "u_apb_if.write_data"]
reason = "request fields held while the request is high; the core takes them only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_apb_if.read_data"]
reason = "read data held while the acknowledge is high; the bus loads it only after its synchronizer has seen the acknowledge"

# ports that the register map leaves without a function
[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "no register has a field in bit 31, so it always reads 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31:30"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access in its setup cycle and answers with registered outputs in the first access cycle, so only an assertion reads the enable"

# the layout of release 1.2, the physical ECO on release 1.1 (make slew-eco)
[vars]
# the refresh window draws more than the streaming one (59.13 against 31.62 mW at the fast corner,
# macros counted), so it is the configured window; make stream-window runs the other
window_from = "refresh_start_ns"
window_to = "refresh_end_ns"
# the corner whose supply current is the greatest: 44.4 mA fast, 38.7 typical and 35.2 slow with the
# macros counted (27.1, 23.9 and 21.6 as the power step sees them); -D power_corner=NAME runs another,
# with the macro figures of [power] still those of the fast view
power_corner = "fast_1p32V_m40C"
route = "build/route"
variant = "slew_eco"
stage = "6_final"

# Release 1.2 moves each BIST collar's compare, stage registers and fail bit beside its macro, and
# buffers and sizes the data nets over the release's maximum transition; cells that the ECO does not
# touch keep their places. The supply grid does not change, so TopMetal1 and TopVia1 are held. The
# netlist, placement and clock tree are left out because the ECO adds, moves and resizes cells, and
# moves 70 registers (7 in each of the 10 collars) to a new clock leaf buffer beside each collar; the
# goals below bound each change.
[frozen]
start = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/supply_eco/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]

# The ECO's plan bounds each change. On release 1.1's layout 1,114 data nets were over 0.95 ns at the
# slow corner, the maximum transition less the second repair round's margin of 5% (922 over 1.0 ns;
# make path-classes-1v1). Cells added: a buffer for each of them, one new clock leaf buffer for each of
# the 10 collars, and delay cells for the endpoints that the ECO brings under its hold margin, which no
# figure bounds before the ECO: 1,124 and a round allowance of 76 for them.
[[goal]]
figure = "cells_added"
max = 1200

# Cells removed: the five leaf buffers of release 1.1's clock tree that clocked only registers that the
# ECO moves (clkbuf_leaf_66, 68, 87, 149 and 164), which the move step removes with their nets.
[[goal]]
figure = "cells_removed"
max = 5

# Cells resized: at most one driver for each of those 1,114 nets; the setup repair only sizes, and only
# where a path falls under its margin, which no path of release 1.1 does.
[[goal]]
figure = "cells_resized"
max = 1114

# Cells moved: each collar's 7 stage registers and its compare cone, 73 to 79 cells in release 1.1's
# netlist and at most 80, so at most 870 cells, and besides them only cells that the ECO resizes,
# which legalization may shift.
[[goal]]
figure = "cells_moved_beyond_resized"
value = "cells_moved - cells_resized"
max = 870

[files]
synth = "build/flow/synth/bauxite_ltm.v"
def = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/$variant/$stage.def"
gds = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/$variant/6_final.gds"

# the hand-off abstract and timing models, committed by make views-commit-1v2 from the layout that this
# configuration signs off
[[rebuilt]]
committed = "views/release_1v2/*.lef"
built = "build/views_1v2/*.lef"

[[rebuilt]]
committed = "views/release_1v2/*.lib"
built = "build/views_1v2/*.lib"
