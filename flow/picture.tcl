# ------------------------------------------------------------------
# picture.tcl
# Picture of the placed design from its DEF
# ------------------------------------------------------------------

set platform $::env(PALMAS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PALMAS_DEF)

# Cells, macros and pins without wires, so the slots and strips show.
# The display settings act only inside the viewer, hence gui::show.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
append view "save_image -resolution 0.2 $::env(PALMAS_PICTURE)\n"
gui::show $view false
