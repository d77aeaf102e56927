read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins, without the supply grid over them
save_image -resolution 2.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
