# picture of a layout, drawn by openroad from the DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOW_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {[info exists ::env(FLOW_PICTURE_LAYERS)]} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(FLOW_PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
}
save_image -resolution 0.1 $::env(FLOW_PNG)
