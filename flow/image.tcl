# ===========================================================================
# image.tcl : layout picture of a placed or routed level
# ===========================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(OUT)/$::env(STAGE).def

# A placed level shows cells and pins only, since the grid would hide the
# placement. A routed one shows its signal and clock wires without the grid.
if {$::env(STAGE) eq "final"} {
  save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(OUT)/$::env(STAGE).png
} else {
  save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(OUT)/$::env(STAGE).png
}
