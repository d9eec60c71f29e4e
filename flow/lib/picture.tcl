# Picture of a stage's layout: openroad -exit flow/lib/picture.tcl, with FLOW_PICTURE_DEF and FLOW_PICTURE
source $::env(FLOW_BLOCK_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# Cells and macros over the M8 and M9 mesh, with the lower supply straps hidden
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)
