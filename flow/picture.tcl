# ----------------------------------------------------------------------------
# picture.tcl   Layout picture of a DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# At 600 pixels a cell is under one pixel and the wires fill the picture, so
# the cell area is drawn as a placement-density map on a 4 um grid instead.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild

save_image -width 600 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
