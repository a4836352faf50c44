# ------------------------------------------------------------------
# floorplan_def.tcl
# DEF of the first floorplan, for synthesis
# ------------------------------------------------------------------

read_db $::env(PALMAS_FLOORPLAN_DB)
write_def $::env(PALMAS_FLOORPLAN_DEF)
