# OpenSTA only warns when a name in the SDC matches nothing. While the SDC is read, each
# query is wrapped so that an empty match stops the stage instead.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_strict_sdc {path} {
    global strict_queries
    foreach query $strict_queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0} {
                error "SDC: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    catch {uplevel #0 [list source $path]} message options
    foreach query $strict_queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    return -options $options $message
}
