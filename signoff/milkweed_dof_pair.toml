include = "signoff/milkweed_dof_pair.limits.toml"
design = "designs/milkweed_dof_pair.json"
cells = 300                    # the pair's own port buffers and clock split

[files]
synth = "build/milkweed_dof_pair/synth.v"
def = "build/milkweed_dof_pair/final.def"
gds = "build/milkweed_dof_pair/final.gds"

[[macro]]
name = "milkweed_dof"
lef = "views/milkweed_dof.lef"
gds = "build/milkweed_dof/final.gds"
lib = { slow = "views/milkweed_dof_ss.lib", typical = "views/milkweed_dof_tt.lib", fast = "views/milkweed_dof_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkweed_dof_pair.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/milkweed_dof_pair.sdc"]
vars = { MODE = "shift" }

# The pair's own cells are LVT buffers, which its synthesized netlist does not hold yet, so their
# library is named here for the port drivers of the constraints.
[[corner]]
name = "SS"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

# asynchronous inputs of the copies
[[crossing]]
scheme = "reset"
from = ["p0_rst_n", "p1_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only the two-stage reset synchronizer of its domain inside each copy"

[[crossing]]
scheme = "other"
from = ["p0_scan_in", "p1_scan_in"]
reason = "scan inputs are selected only while scan_en is high; the functional mode holds it low and the shift mode times these ports in full"
