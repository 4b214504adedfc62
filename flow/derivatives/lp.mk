# milkweed_dof_lp: the 1.0 GHz macro's outline, pins and period, with its own RTL and clock tree
DERIVATIVE_SETTINGS := DERIVATIVE=$(DERIVATIVE)
