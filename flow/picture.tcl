# Layout picture from a DEF

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply mesh
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
