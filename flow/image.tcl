foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and blockages, without the power grid unless asked
set options {}
if {![info exists ::env(IMAGE_POWER)] || $::env(IMAGE_POWER) == 0} {
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
