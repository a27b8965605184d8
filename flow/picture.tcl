# Picture of a saved stage, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(VIEW_STAGE).def

set image $::env(REPORTS_DIR)/$::env(VIEW_STAGE).png
set resolution 0.1
if { [info exists ::env(PICTURE_FILE)] } {
  set image $::env(PICTURE_FILE)
  set resolution $::env(PICTURE_RESOLUTION)
}
# the supply nets would hide the cells at this scale, and the macro names run
# off the picture
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $image
puts "picture: $image"
