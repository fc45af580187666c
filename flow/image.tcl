# ===========================================================================
# image.tcl : layout picture of a placed level
# ===========================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(OUT)/$::env(STAGE).def

# Cells and pins only: the grid would hide the placement
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(OUT)/$::env(STAGE).png
