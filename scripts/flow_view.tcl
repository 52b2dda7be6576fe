# The flow's view of a database: its libraries, slow and fast corners and
# parasitics, either from SPEF or from a new global route with the routing
# stage's settings. GLOBAL_ROUTE_RC=platform leaves out the stage's
# correction of M2 and M3, for comparison.

source flow/common.tcl
source flow/global_route_rc.tcl

proc read_flow_view {db mode {spef ""}} {
    read_db $db
    set ::clock_tree_built 1
    set_parasitics
    if {![info exists ::env(GLOBAL_ROUTE_RC)] || $::env(GLOBAL_ROUTE_RC) ne "platform"} {
        set_global_route_rc
    }
    set_layers
    if {$spef ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
    read_constraints $mode
    if {$spef eq ""} {
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route
        estimate_parasitics -global_routing
    }
}
