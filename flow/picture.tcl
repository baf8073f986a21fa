source flow/settings.tcl
read_db $build/placed.odb

# Macros, cells and pins without the power grid, which would cover them
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Misc/Detailed view} true} $build/placed.png
