# Picture of a level's routed database with the supply nets hidden, so that
# the signal routes show: DB=... PNG=... openroad -no_init -exit route_image.tcl
read_db $::env(DB)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
