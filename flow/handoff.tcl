foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

switch $::env(HANDOFF_VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
    }
    sdc {
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        write_sdc -no_timestamp $::env(HANDOFF_OUT)
    }
    timing {
        # one corner a session: with both loaded the fast view takes the slow clock-to-output
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        read_spef $::env(HANDOFF_SPEF)
        write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_OUT)]] \
            -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_OUT)
    }
    default {
        utl::error FLW 741 "no hand-off view $::env(HANDOFF_VIEW)"
    }
}
