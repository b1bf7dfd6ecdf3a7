# test_mode, at the TAP's flop in tck and at its synchronized copy in clk, held by case
# analysis in the modes that fix it

proc hold_test_mode {value} {
    foreach pattern {*u_tap.test_mode_q* *u_test_mode_clk.stage2_q*} {
        set pin [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == output"]
        if {[llength $pin] != 1} {
            error "expected one output pin on $pattern, found [llength $pin]"
        }
        # the flop may store test_mode inverted on QN
        if {[get_property $pin lib_pin_name] eq "QN"} {
            set_case_analysis [expr {!$value}] $pin
        } else {
            set_case_analysis $value $pin
        }
    }
}
