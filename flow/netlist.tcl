source [file dirname [info script]]/setup.tcl

read_libraries

switch $::env(FLOW_STAGE) {
    netlist {
        read_db $results/8_place.odb
        write_verilog $results/8_place.v
    }
    functional {
        # scan outputs off, as the functional reference has none
        read_verilog $::env(NETLIST_IN)
        link_design $::env(FLOW_TOP)
        set dropped 0
        foreach bterm [[block] getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                incr dropped
            }
        }
        if {$dropped != 8} {
            flow_fail "expected 8 scan_out ports, found $dropped"
        }
        write_verilog $::env(NETLIST_OUT)
    }
}
