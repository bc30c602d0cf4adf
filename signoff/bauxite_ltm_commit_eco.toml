include = "signoff/bauxite_ltm.limits.toml"
# the RTL of release 1.2 with eco/commit_eco.patch applied (make commit-eco-rtl)
design = "build/commit_eco/design.json"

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

# the layout of release 1.3, the functional ECO on release 1.2 (make commit-eco)
[vars]
# the refresh window draws more than the streaming one (59.13 against 31.62 mW at the fast corner on
# release 1.2's layout, macros counted), so it is the configured window; make stream-window runs the other
window_from = "refresh_start_ns"
window_to = "refresh_end_ns"
# the corner whose supply current is the greatest: 44.4 mA fast, 38.7 typical and 35.2 slow with the
# macros counted (27.1, 23.9 and 21.6 as the power step sees them); -D power_corner=NAME runs another,
# with the macro figures of [power] still those of the fast view
power_corner = "fast_1p32V_m40C"
route = "build/route"
variant = "commit_eco"
stage = "6_final"

# Release 1.3 copies the changed fan-in cone of the px_in_ready register from the netlist of the
# patched RTL into release 1.2's layout and removes the old cone's cells that drive nothing after it.
# Ports, pins, pin order and outline do not change, and neither does the supply grid, so its top
# layers are held. The logic is left out, because the register's next state changes.
[frozen]
start = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/slew_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]

# The ECO's plan bounds each change by the changed cone. The cone of the register's data pin in the
# netlist of the patched RTL, cut at register outputs, ports and the data pins of unchanged registers,
# holds 83 cells and reads 33 nets of release 1.2. Cells added are those 83 and a buffer for each of the
# 5 nets that the copy's loads would take over the fanout limit of 8 (the four outputs of the phase
# register and the data input of status_level[1], counted in release 1.2's netlist). A delay cell may
# go before the data pin if its hold slack falls under the margin of 0.06 ns, and 6 more are allowed
# for antenna diodes where jumpers do not serve. That is 95.
[[goal]]
figure = "cells_added"
max = 95

# Cells removed are at most the old cone in release 1.2's layout, cut in the same way (8 cells).
[[goal]]
figure = "cells_removed"
max = 8

# No cell of release 1.2 is resized or moved. Every one of them is locked while the new cells are
# legalized, and the sizing step of the ECO swaps only new cells.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/commit_eco/synth/bauxite_ltm.v"
def = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/$variant/$stage.def"
gds = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/$variant/6_final.gds"

# the hand-off abstract and timing models, committed by make views-commit from the layout that this
# configuration signs off
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
