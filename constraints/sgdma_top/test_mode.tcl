# The TAP's preserved test_mode flop, held by case analysis in each mode

proc hold_test_mode {value} {
    set pin [get_pins -of_objects [get_cells -hierarchical {*test_mode_q*}] -filter "direction == output"]
    if {[llength $pin] != 1} {
        error "expected one output pin on the TAP's test_mode flop, found [llength $pin]"
    }
    if {[get_property $pin lib_pin_name] eq "QN"} {
        set value [expr {!$value}]
    }
    # test_mode is constant through a test; the flop may store it inverted on QN
    set_case_analysis $value $pin
}
