# ------------------------------------------------------------------
# config.mk
# Flow settings of the two-VC derivative, palmas_rtr_vc2
# ------------------------------------------------------------------

# Release 1.0's settings are read first and the differences follow.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export DESIGN_NAME     = palmas_rtr_vc2
export DESIGN_NICKNAME = palmas_rtr_vc2

export SYNTH_NETLIST_FILES ?= $(PALMAS_BUILD)/synth/palmas_rtr_vc2.v

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die is about 6% smaller than release 1.0's, and the sixteen
# macro columns are not. The channels keep their 12 um, so the edge
# strips shrink to what the link pins and input registers take. The
# south strip holds two head flits a port in place of three.
export PALMAS_PIN_STRIP   = 8.0
export PALMAS_SOUTH_STRIP = 16.0
