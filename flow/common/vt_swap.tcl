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
# Each standing swap is written to the report. Where the swaps do not
# bring an endpoint to the aim, padding_to_remove names the pads that
# hold can spare, for a stage that routes again to take out.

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

# One step faster: RVT to LVT, LVT to SLVT
set vt_faster {R _L L _SL}

# swap_hold_padding SLOW FAST SETUP_AIM HOLD_MARGIN REPORT: returns the
# count of standing swaps; times in the SDC's unit. Each endpoint takes
# passes along its path until it meets the aim or a pass swaps nothing.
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
        set swapped 1
        while {$swapped} {
            set swapped 0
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
                if {![regexp {^(BUF|HB|INV)\w*_ASAP7_75t_(R|L)$} $from -> kind flavor]} {
                    continue
                }
                set to [regsub {_(R|L)$} $from [dict get $::vt_faster $flavor]]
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
                set swapped 1
                puts $handle [format "%s %s %s %s %.1f %.1f %.1f" $cell $from $to $endpoint \
                    $setup_before $setup_after $hold_after]
            }
        }
    }
    puts $handle "# swaps $swaps"
    close $handle
    return $swaps
}

# Delay of a cell on a path: arrival at its output less that at its input
proc path_cell_delay {path cell} {
    set input ""
    set output ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_full_name [get_cells -of_objects $pin]] ne $cell} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set input [get_property $point arrival]
        } else {
            set output [get_property $point arrival]
        }
    }
    if {$input eq "" || $output eq ""} {
        return ""
    }
    return [expr {$output - $input}]
}

# padding_to_remove SLOW FAST SETUP_AIM HOLD_MARGIN ROOM: the hold pads
# of endpoints still below the setup aim that hold can spare. A pad is a
# buffer that drives one pin; it is taken where the hold slack through
# it at the fast corner, less its delay there, less what the pads before
# it on the same path give up, less ROOM for the wire that changes,
# stays at or above the hold floor of swap_hold_padding. Pads are taken
# along the path from the endpoint until their delays at the slow corner
# bring the endpoint to the aim.
proc padding_to_remove {slow fast setup_aim hold_margin room} {
    set block [ord::get_db_block]
    set hold_floor [expr {max($hold_margin, [sta::worst_slack -corner $fast -min])}]
    set plans {}
    foreach path [find_timing_paths -path_delay max -corner $slow -slack_max $setup_aim \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set given 0.0
        foreach cell [path_data_cells $path] {
            if {$slack >= $setup_aim} {
                break
            }
            set inst [$block findInst $cell]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [lsearch -exact $plans $cell] >= 0} {
                continue
            }
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            # Port buffers stay: neither net of a pad may reach a port
            set input ""
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                } elseif {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"
                || [$input isDoNotTouch] || [$output isDoNotTouch]
                || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0
                || [llength [$output getITerms]] != 2} {
                continue
            }
            set hold_path [find_timing_paths -through [get_pins $cell/*] -path_delay min -corner $fast]
            if {[llength $hold_path] == 0} {
                continue
            }
            set fast_delay [path_cell_delay [lindex $hold_path 0] $cell]
            set slow_delay [path_cell_delay $path $cell]
            if {$fast_delay eq "" || $slow_delay eq ""} {
                continue
            }
            set hold [get_property [lindex $hold_path 0] slack]
            if {$hold - $given - $fast_delay - $room < $hold_floor} {
                continue
            }
            lappend plans $cell
            set given [expr {$given + $fast_delay}]
            set slack [expr {$slack + $slow_delay}]
        }
    }
    return $plans
}
