# ------------------------------------------------------------------
# vc2_config.mk
# Flow settings of the repaired two-VC level, palmas_rtr_vc2_eco1
# ------------------------------------------------------------------

# The derivative's settings, which read release 1.0's first, are read
# first and the differences follow.
include $(dir $(DESIGN_CONFIG))../vc2/config.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The specification froze the derivative's outline with release 1.2's
# RTL, so the repaired level keeps release 1.2's core in place of one
# sized from its own netlist.
export PALMAS_CORE_WIDTH  = 259.902
export PALMAS_CORE_HEIGHT = 144.450
