# ------------------------------------------------------------------
# trunk_layers.tcl
# Clock trunk layer range by laypnr's own command
# ------------------------------------------------------------------

# OpenROAD has no layer range per net; laypnr's set_net_routing keeps
# the trunk on the straps' layers.
proc palmas_trunk_layers {nets} {
    set_net_routing -layers M5-M7 $nets
}
