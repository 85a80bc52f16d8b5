# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEWS_DIR)/$::env(SRAM_NAME).lef
read_def $::env(DEF)

# Leave out the supply nets, which hide the placement
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
