include = "signoff/milkweed_dof_lp.toml"

# the full-rate window of the workload, found by make power-window
[power]
from_ns = 4281.5
to_ns = 8118.5
