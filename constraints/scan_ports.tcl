proc escaped {name} { string map {[ \[ ] \]} $name }
proc driver_of {net} { get_pins -quiet -of_objects $net -filter "direction == output" }
proc clock_of {clock_pin} {
    for {set net [get_nets -quiet -of_objects $clock_pin]} {[llength $net]} {} {
        set port [get_ports -quiet [escaped [get_name $net]]]
        if {[llength $port]} { return [get_name $port] }
        set driver [driver_of $net]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { set inputs [get_pins -quiet -of_objects $cell -filter "is_clock"] }
        if {[llength $inputs] != 1} break
        set net [get_nets -quiet -of_objects $inputs]
    }
    return ""
}
proc chain_clock {port} {
    set inward [expr {[get_property $port direction] eq "input"}]
    set net [get_nets -quiet [escaped [get_name $port]]]
    while {[llength $net]} {
        set pins [expr {$inward ? [get_pins -quiet -of_objects $net -filter "direction == input"] : [driver_of $net]}]
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
            if {[llength $clock_pins] == 1 && [string match */CLK [get_full_name $clock_pins]]} {
                return [clock_of $clock_pins]
            }
            set across [get_pins -of_objects $cell -filter [expr {$inward ? "direction == output" : "direction == input"}]]
            if {[llength $across] == 1} { set next [get_nets -quiet -of_objects $across] }
        }
        set net $next
    }
    return ""
}
