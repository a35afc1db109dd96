# The power grid stage writes the bump feed points to build/nqe/bumps.toml, and a
# whole run names it with -D feed_points=build/nqe/bumps.toml. Without it the
# second include is the limits file again, which adds nothing.
include = ["signoff/nqe.limits.toml", "$feed_points"]
design = "design.json"

[vars]
feed_points = "signoff/nqe.limits.toml"

[files]
synth = "build/nqe/synth.v"
odb = "build/nqe/final.odb"
gds = "build/nqe/final.gds"

# derived seven-metal stack
[platform]
lef = [
    "build/stack/lef/asap7_tech_7m.lef",
    "build/stack/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/stack/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "build/stack/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]
gds = [
    "build/stack/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/stack/gds/asap7sc7p5t_28_SL_220121a.gds",
    "build/stack/gds/asap7sc7p5t_28_R_220121a.gds",
]

[[corner]]
name = "SS"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/stack/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
lef = "build/stack/lef/fakeram7_256x256.lef"
model = ["model/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "build/stack/lef/fakeram_256x128.lef"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latch are inserted in the floorplan and stitched after placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and reaches its own domain only through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset ports around their synchronizers, so the tester drives the resets as data timed on the shift clock"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "DLLx1 lockup latch between the cfg_clk flops and the core_clk flops of the mixed scan chain"
