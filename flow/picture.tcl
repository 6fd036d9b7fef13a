# Picture of the placed design

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TCON_PLACED_DEF)

# Show cells and macros over the grid's lower layers only
save_image -resolution 2.0 \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
  -display_option {Layers/Metal5 false} -display_option {Layers/Via4 false} \
  -display_option {Misc/Instances/names false} \
  $::env(TCON_PICTURE)
