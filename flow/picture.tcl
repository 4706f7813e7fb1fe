# picture of a layout, drawn by openroad from the DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOW_DEF)

# supply straps and the mesh above M7 hide the rest
save_image -resolution 0.35 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    $::env(FLOW_PNG)
