include = "signoff/bauxite_ltm.limits.toml"
# release 2.2: release 2.1 with the BIST status pair, the bist_en register and the trunk rule on every clock,
# laid out afresh from synthesis with clk at 7.407 ns (make v22 V22_TARGETS=grade-slew); the design
# description and the func and bist constraints are copies with that period, the constraints with bist_en
# timed (make v22 V22_TARGETS="grade-design grade-sdc")
design = "build/v22/design.json"

[[mode]]
name = "func"
sdc = ["build/v22/sdc/func.sdc", "constraints/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/slew.sdc"]

[[mode]]
name = "bist"
sdc = ["build/v22/sdc/bist.sdc", "constraints/slew.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# the weight table's reset through an rst_n pulse in scan mode, which the main draw's survivor 2 (active
# weight entry 5 never reset) needs; one run of about 2.1 million cycles, 60 to 80 s, over the 40 s that
# sign-off asks of all bench runs together, because only a whole 1920 x 1080 frame makes the grid valid
[[extra_bench]]
top = "weight_reset_tb"
files = ["tests/weight_reset/weight_reset_tb.sv"]
plusargs = ["+apb_period_ns=20.0"]

# the testbench's macro models take a stuck bit through a plusarg and otherwise act as the kit's
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# the chip lands a TopVia2 array on each of the 4 x 4 um tap pins that the grid step makes at the
# TopMetal1 strap ends; the feed points are their centres
[timing]
# the release's maximum transition, which constraints/slew.sdc sets in every mode
max_slew_ns = 1.0

[power]
mode = "func"
corner = "$power_corner"
# The power step weighs the SRAMs' read and write tables by the product of the enables' duty cycles, as
# if they were independent, but the wrappers drive A_MEN with every read and write. These figures add
# what it misses in the refresh window at 135 MHz, from the access counts at the fast view (make v22
# V22_TARGETS=grade-macro-power).
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 3.26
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
reason = "the handshake's request and acknowledge, the status levels, the event toggles and the BIST results, each through two flops of the receiving clock; bist_done and bist_fail change at one clk edge and arrive within the 8.0 ns bound of each other, less than one apb_pclk period, so each is caught at most one edge after the other, and a third stage on both makes BIST_DONE read as set only when two stages hold it and BIST_FAIL while either does, so every read that shows BIST_DONE shows the run's BIST_FAIL, and BIST_RESULT, read in a later transfer, has settled"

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

[vars]
# the refresh window draws more than the streaming and idle ones, so it is the configured window
window_from = "refresh_start_ns"
window_to = "refresh_end_ns"
power_corner = "fast_1p32V_m40C"
route = "build/v22/route"
variant = "eco_slew"
stage = "6_final"

# Release 2.2 is laid out afresh, so its cells and wires are its own. The chip takes it in release 1.3's
# place: ports, pins, pin order, outline and the supply grid's top layers are held against release 1.3.
[frozen]
start = "build/route/orfs/results/ihp-sg13g2/bauxite_ltm/commit_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]

# the locked limits bound the core period at 8.474 ns; the grade's is 7.407 ns
[[goal]]
figure = "period_ns"
max = 7.407

# the power plan's bound on the refresh window (release 2.0: 66.99 mW)
[[goal]]
figure = "power_mw"
max = 65.5

[files]
synth = "build/v22/flow/synth/bauxite_ltm.v"
def = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/$variant/$stage.def"
gds = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/$variant/6_final.gds"

# release 2.2's hand-off abstract and timing models (make v22 V22_TARGETS=grade-views-commit)
[[rebuilt]]
committed = "views/2v2/*.lef"
built = "build/v22/views/*.lef"

[[rebuilt]]
committed = "views/2v2/*.lib"
built = "build/v22/views/*.lib"
