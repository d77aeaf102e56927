source [file dirname [info script]]/corners.tcl

switch $::env(FLOW_STAGE) {
    groute {
        load_corner_stage 9_cts 1

        # Metal2 carries most pin access, so it gives up the largest share of its global capacity.
        # Without -allow_congestion, global_route stops the stage on any overflow left.
        foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_report_file $reports/congestion.rpt -verbose
        estimate_parasitics -global_routing
        read_constraints
        write_timing_report groute_first

        # repair on global routes
        global_route -start_incremental
        # the stream port registers are held to the routed base's again, on global routing
        # estimates, which lie close to extraction; the read macros' early leaves stay as built.
        if {$::env(CTS_PORT_BASE_ROUTED) ne ""} {
            source [file dirname [info script]]/clock_balance.tcl
            set ::balance_estimate -global_routing
            set ::capture_pins [capture_clock_pins]
            set channel [open $reports/groute_clock.rpt w]
            puts $channel [join [balance_ports $::env(CTS_PORT_BASE_ROUTED) $::env(CTS_PORT_MARGIN)] \n]
            close $channel
        }
        set_repair_margins
        repair_design
        repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.0 -repair_tns 100

        # power recovery takes setup slack above the margin back as smaller cells. The stream port
        # paths are held out of it, since the chip's budgets are read from their slack; the loop
        # keeps its reserve through the repair margins.
        if {$::env(ROUTE_RECOVER_MARGIN) ne ""} {
            set held [stream_port_cells]
            set_dont_touch $held
            repair_timing -recover_power 100 -setup_margin $::env(ROUTE_RECOVER_MARGIN)
            unset_dont_touch $held
            repair_timing -hold -hold_margin 0.0
        }
        clear_repair_margins
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

        # antennas
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
        check_placement -verbose
        global_connect
        check_supplies

        estimate_parasitics -global_routing
        read_constraints
        check_constrained_tree
        write_cell_report groute
        write_timing_report groute
        write_paths groute
        save_stage 10_groute
    }
    route {
        load_corner_stage 10_groute 1
        detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

        # fill without decap, whose Metal1 breaks M1.b beside routed wires
        filler_placement sg13g2_fill_*
        global_connect
        check_placement -verbose
        check_supplies
        write_cell_report route
        save_stage 11_route
    }
}
