# clk pins of every instance of a master, taken off their nets and returned for the level to connect again
proc disconnect_clock_pins {master} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set pin [$inst findITerm clk]
            lappend pins $pin
            $pin disconnect
        }
    }
    return $pins
}
