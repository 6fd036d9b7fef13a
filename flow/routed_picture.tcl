# Picture of the routed chip

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TCON_ROUTED_DEF)

# Show macros, cells and signal routing under the top-metal grid, at about 600 pixels across
save_image -resolution 4.2 \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
  -display_option {Misc/Instances/names false} \
  $::env(TCON_PICTURE)
