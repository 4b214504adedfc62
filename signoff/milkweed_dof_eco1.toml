include = "signoff/milkweed_dof_eco1.limits.toml"
design = "designs/milkweed_dof_eco1.json"

[vars]
layout_def = "build/milkweed_dof_eco1/final.def"
layout_gds = "build/milkweed_dof_eco1/final.gds"

[files]
synth = "build/milkweed_dof_eco1/synth.v"
def = "$layout_def"
gds = "$layout_gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkweed_dof.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/milkweed_dof.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req", "u_cfg_cdc.ack", "u_cfg_cdc.need", "u_cfg_cdc.error_level"]
reason = "handshake request and acknowledge, the request for a set after a compute reset, and the stretched protocol-error level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.xfer_*"]
reason = "the transfer register is loaded before the request rises and held while it is high; the compute side copies it only under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only its own domain's two-stage reset synchronizer"

# hand-off views, committed and rebuilt
[[rebuilt]]
committed = "views/eco1/milkweed_dof.lef"
built = "build/milkweed_dof_eco1/views/milkweed_dof.lef"

[[rebuilt]]
committed = "views/eco1/milkweed_dof_*.lib"
built = "build/milkweed_dof_eco1/views/milkweed_dof_*.lib"

[[rebuilt]]
committed = "views/eco1/milkweed_dof_pins.csv"
built = "build/milkweed_dof_eco1/views/milkweed_dof_pins.csv"

