include = "signoff/milkweed_dof_pair.limits.toml"
design = "designs/milkweed_dof_pair.json"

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
