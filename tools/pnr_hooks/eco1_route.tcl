# The ECO's detailed route of the changed nets, without timing since every other net is fixed. A pin
# that the held wiring shuts in stops the route with DRT-0073; the cells named in its DRT-0074
# warnings are returned, so that the stage can move them and route again.
proc route_changed_nets {eco_dir route_iterations} {
    utl::teeStringBegin
    set failed [catch {detailed_route -no_timing -output_drc $eco_dir/eco1_route.drc.rpt \
        -droute_end_iter $route_iterations} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return {}
    }
    set cells {}
    foreach {match name} [regexp -all -inline {No access point for (\S+)/\S+ \(} $text] {
        dict set cells $name 1
    }
    if {[dict size $cells] == 0} {
        error "detailed routing failed: $message"
    }
    return [dict keys $cells]
}

# The session ends on wiring without opens or router markers.
check_run {routed route_violations}
