include = "signoff/bauxite_ltm.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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

# the chip reaches each rail at the TopMetal1 strap ends that flow/taps.tcl makes pins
[power]
mode = "func"
workload = "test=workload"
from_ns = "refresh_start_ns"
to_ns = "refresh_end_ns"
sources.VDD = [
  ["TopMetal1", 700.08, 0.82], ["TopMetal1", 700.08, 997.10],
  ["TopMetal1", 2020.08, 0.82], ["TopMetal1", 2020.08, 997.10],
  ["TopMetal1", 3220.08, 0.82], ["TopMetal1", 3220.08, 997.10],
]
sources.VSS = [
  ["TopMetal1", 640.08, 0.82], ["TopMetal1", 640.08, 997.10],
  ["TopMetal1", 1960.08, 0.82], ["TopMetal1", 1960.08, 997.10],
  ["TopMetal1", 3280.08, 0.82], ["TopMetal1", 3280.08, 997.10],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low"

# the routed layout of make final; -D stage=4_cts.odb reads the clock tree stage, and -D route=FOLDER
# another build of the routed stages
[vars]
route = "build/route"
stage = "6_final"

[files]
synth = "build/flow/synth/bauxite_ltm.v"
def = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/base/$stage.def"
gds = "$route/orfs/results/ihp-sg13g2/bauxite_ltm/base/6_final.gds"
