# Routed layout picture

# Run in openroad from the repository's root:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/routed_picture.tcl
# with DATABASE (an .odb), PICTURE (a .png) and RESOLUTION (um a pixel) in the environment.
# Shows cells, macros and signal and clock wires, with the supply grid left out.
read_db $::env(DATABASE)
set options {}
foreach option {Nets/Power Nets/Ground} {
    lappend options -display_option [list $option false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
puts "wrote $::env(PICTURE)"
