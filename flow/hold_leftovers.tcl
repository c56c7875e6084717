# hold leftovers
# repair_timing -hold gives up on a few endpoints (RSZ-0064), such as scan
# links into a branch whose clock arrives late. Each endpoint left with
# setup slack to spare gets one more buffer in front of its pin a round.
# Returns the number of buffers added; the caller legalizes them.
proc repair_hold_leftovers {label {setup_floor 30} {hold_target 5} {rounds 12}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max $hold_target] {
            lappend pins [get_property $path endpoint]
        }
        set added 0
        foreach pin $pins {
            if {[get_property $pin slack_max] < $setup_floor} continue
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -buffer_name hold_${label} -net_name hold_${label}_net
            incr added
        }
        puts "$label: hold round $round added $added buffers"
        incr total $added
        if {!$added} break
    }
    return $total
}
