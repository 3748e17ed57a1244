source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the grid, fill and names would hide the cells and wires at this scale
save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(LAYOUT_PICTURE)
