# Layout picture

source [file dirname [info script]]/settings.tcl

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $def_file

# Leave the supply straps and pin markers out, which would hide the macros and cells
save_image -resolution 0.5 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pins} false} $png_file
puts "Wrote $png_file"
