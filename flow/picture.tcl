foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and keep-outs, without the supply straps that would cover them
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Metal1 false} \
    $::env(PICTURE_PNG)
