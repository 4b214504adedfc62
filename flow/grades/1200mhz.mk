# milkweed_dof_1200mhz: release 1.0's RTL, outline and pins at 1.2 GHz

# constraints
CLOCK_PERIOD := 833

# floorplan
# The core of release 1.0 (948 rows), so that the die stays the 259.2 um square of that release.
CORE_SIDE_UM := 255.96

GRADE_SETTINGS := CLOCK_PERIOD=$(CLOCK_PERIOD) CORE_SIDE_UM=$(CORE_SIDE_UM)
export CLOCK_PERIOD CORE_SIDE_UM
