# ----------------------------------------------------------------------------
# picture.tcl   Layout picture of a DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Supply straps and fillers hide the cells and signal wires, so they are left
# out of the picture.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE)
