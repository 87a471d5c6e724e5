# Picture of a routed layout

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# draw cells, macros and signal wires without the supply grid
# Display options go with save_image, since the display controls need a
# window.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
