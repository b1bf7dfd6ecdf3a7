# Drivers and loads at the tile pins

# The views for the top are written without the drivers, which the timing model would
# otherwise count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]
