# ------------------------------------------------------------------
# vt_swap.tcl: hold padding of late paths swapped to a faster flavor
# ------------------------------------------------------------------

# Hold repair pads a path with RVT buffers, the flavor that gives most
# delay at FF for its area. At SS such a buffer takes about 2.4 times
# its FF delay, an LVT buffer of the same size less: on the slice's
# scan_in[0] path to u_ring_node.core_state[0] (run 18) the three RVT
# pads took 113 ps at SS and 46 ps at FF. On a path that ends below the
# setup aim, the pads are swapped one at a time to the LVT flavor of the
# same size, which has the same outline and pins, so that no cell moves
# and no wire changes. A swap stands only where the endpoint gains setup
# and hold through the cell at the fast corner stays at or above the
# larger of the stage's hold margin and the worst hold slack that the
# level had before the swaps; the swaps so never set a new worst hold.
# Each standing swap is written to the report.

# Cells on a path's data part, from the endpoint back to the start
proc path_data_cells {path} {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    return $cells
}

proc endpoint_setup {endpoint corner} {
    return [get_property [find_timing_paths -to $endpoint -path_delay max -corner $corner] slack]
}

proc cell_hold {cell corner} {
    set paths [find_timing_paths -through [get_pins $cell/*] -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# swap_hold_padding SLOW FAST SETUP_AIM HOLD_MARGIN REPORT: returns the
# count of standing swaps; times in the SDC's unit
proc swap_hold_padding {slow fast setup_aim hold_margin report} {
    set block [ord::get_db_block]
    set hold_floor [expr {max($hold_margin, [sta::worst_slack -corner $fast -min])}]
    set handle [open $report w]
    puts $handle [format "# setup aim %.1f at %s, hold floor %.1f at %s" $setup_aim $slow $hold_floor $fast]
    puts $handle "# instance from to endpoint setup_before setup_after hold_after"
    set swaps 0
    set paths [find_timing_paths -path_delay max -corner $slow -slack_max $setup_aim \
        -group_path_count 1000 -endpoint_path_count 1]
    set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
    foreach endpoint $endpoints {
        set path [find_timing_paths -to $endpoint -path_delay max -corner $slow]
        foreach cell [path_data_cells $path] {
            set setup_before [endpoint_setup $endpoint $slow]
            if {$setup_before >= $setup_aim} {
                break
            }
            set inst [$block findInst $cell]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set from [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)\w*_ASAP7_75t_R$} $from]} {
                continue
            }
            set to [regsub {_R$} $from _L]
            set lib_cell [get_lib_cells -quiet */$to]
            if {$lib_cell eq "" || [get_property [lindex $lib_cell 0] dont_use]} {
                continue
            }
            replace_cell $cell $to
            set setup_after [endpoint_setup $endpoint $slow]
            set hold_after  [cell_hold $cell $fast]
            if {$setup_after <= $setup_before || $hold_after eq "" || $hold_after < $hold_floor} {
                replace_cell $cell $from
                continue
            }
            incr swaps
            puts $handle [format "%s %s %s %s %.1f %.1f %.1f" $cell $from $to $endpoint \
                $setup_before $setup_after $hold_after]
        }
    }
    puts $handle "# swaps $swaps"
    close $handle
    return $swaps
}
