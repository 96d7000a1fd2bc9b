# Layout picture of a DEF, for the README and the run records.
# Environment: PICTURE_LEFS (technology first), PICTURE_DEF, PICTURE_OUT, PICTURE_RESOLUTION (um a pixel)

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hide the cells, so they stay out of the picture
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_OUT)
