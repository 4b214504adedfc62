include = "signoff/milkweed_dof_lp_pair.limits.toml"
design = "designs/milkweed_dof_lp_pair.json"
cells = 300                    # the pair's own port buffers and clock split

# The macro's views come from the hand-off set. An early run, before the macro is laid out, reads the
# committed copies, which sign-off keeps equal to the built ones (-D macro_views=views/lp).
[vars]
macro_views = "build/handoff_lp"

[files]
synth = "build/milkweed_dof_lp_pair/synth.v"
def = "build/milkweed_dof_lp_pair/final.def"
gds = "build/milkweed_dof_lp_pair/final.gds"

[[macro]]
name = "milkweed_dof"
lef = "$macro_views/milkweed_dof.lef"
gds = "build/handoff_lp/milkweed_dof.gds"
lib = { slow = "$macro_views/milkweed_dof_ss.lib", typical = "$macro_views/milkweed_dof_tt.lib", fast = "$macro_views/milkweed_dof_ff.lib" }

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
# The resets reach only the copies' reset pins, and the synchronizers stand inside the hardened
# block, where this level does not look. The macro's own crossings check verifies them.
[[crossing]]
scheme = "other"
from = ["p0_rst_n", "p1_rst_n", "ring_rst_n"]
reason = "each reset pin feeds only a copy's reset pin, behind which the copy's two-stage reset synchronizer of that domain stands; the macro's crossings check verifies that structure"

[[crossing]]
scheme = "other"
from = ["p0_scan_in", "p1_scan_in"]
reason = "scan inputs are selected only while scan_en is high; the functional mode holds it low and the shift mode times these ports in full"
