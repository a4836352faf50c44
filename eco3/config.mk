# ------------------------------------------------------------------
# config.mk
# Flow settings of the repaired three-VC level, palmas_rtr_eco3
# ------------------------------------------------------------------

# Release 1.0's settings are read first and the differences follow.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The specification froze the outline with release 1.0's RTL, so the
# repaired level keeps release 1.0's core in place of one sized from
# its own netlist.
export PALMAS_CORE_WIDTH  = 267.084
export PALMAS_CORE_HEIGHT = 148.500
