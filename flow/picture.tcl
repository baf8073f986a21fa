source flow/settings.tcl
set stage $::env(PICTURE_STAGE)
read_db $build/$stage.odb

# Macros, cells and pins without the power grid, which would cover them
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Misc/Detailed view} true} $build/$stage.png
