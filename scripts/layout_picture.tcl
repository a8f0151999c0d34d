# Picture of the final layout for the README, supplies hidden
read_db $::env(ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
