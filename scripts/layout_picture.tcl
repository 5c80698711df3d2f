# small picture of one database of a level, drawn fine enough that cells show, then scaled down, with the supply
# straps and the layers above M6 left out
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)
set block [ord::get_db_block]

set size [ord::dbu_to_microns [expr {max([[$block getBBox] getDX], [[$block getBBox] getDY])}]]
set name [file rootname $::env(PICTURE_ODB)]
set full $::env(REPORTS_DIR)/${name}_full.png
save_image -resolution [expr {$size / 3200.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} $full
exec convert $full -resize 640x640 $::env(REPORTS_DIR)/$name.png
