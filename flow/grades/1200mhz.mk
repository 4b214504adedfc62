# milkweed_dof_1200mhz: release 1.0's RTL, outline and pins at 1.2 GHz

# constraints
CLOCK_PERIOD := 833

GRADE_SETTINGS := CLOCK_PERIOD=$(CLOCK_PERIOD)
export CLOCK_PERIOD
