# Picture of a saved stage, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(VIEW_STAGE).def

set image $::env(REPORTS_DIR)/$::env(VIEW_STAGE).png
# the supply nets would hide the cells at this scale
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "picture: $image"
