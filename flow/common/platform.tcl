# ------------------------------------------------------------------
# platform.tcl: ASAP7 views, libraries and wire values
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R

set_thread_count 8

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_128x64.lef]

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# corner is SS, TT or FF; the SRAM views exist at one corner only
proc liberty_files {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x128.lib
    lappend files $lib_dir/fakeram7_128x64.lib
    return $files
}

# The thin xp cells crowd the pin tracks, and FAx1 has no size to grow
# to. Repairs take no clock gate or flop kind that synthesis may not use
# either.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* FAx1_*
    DFFHQx4_* DFFLQ* DFFASRHQN* ICG* DHLx* DLLx*
}

proc read_views {corner {with_lef 1}} {
    global lef_files
    if {$with_lef} {
        foreach file $lef_files {
            read_lef $file
        }
    }
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
}

# Slow and fast corners in one session, for the repairs after the tree.
# Each view is read against its own corner.
proc read_corner_views {corners {with_lef 1}} {
    global lef_files
    if {$with_lef} {
        foreach file $lef_files {
            read_lef $file
        }
    }
    define_corners {*}[lmap corner $corners {string tolower $corner}]
    foreach corner $corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner [string tolower $corner] $file
        }
    }
}

# Called once the design is linked, as OpenROAD wants it
proc bar_cells {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

# Layer values fitted to sign-off's extraction of both levels (run 12),
# after the vias at the platform's values. The platform's layer values
# read M2 resistance 55% and M2, M3 and M5 capacitance 21 to 39% above
# sign-off's.
set wire_layer_rc {
    M2  2.98789E-02  1.52871E-01
    M3  3.14667E-02  1.10499E-01
    M4  1.81923E-02  1.65674E-01
    M5  1.91201E-02  1.35856E-01
    M6  1.19722E-02  1.99211E-01
    M7  1.25376E-02  1.67659E-01
}
set wire_signal_rc {2.13540E-02 1.66492E-01}

# The platform's clock wire value (51 ohm/um) is far above M5's, where
# the tree is routed, so the clock is estimated on M5.
proc set_wire_values {} {
    global platform_dir wire_layer_rc wire_signal_rc
    source $platform_dir/setRC.tcl
    foreach {layer resistance capacitance} $wire_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $wire_signal_rc 0] -capacitance [lindex $wire_signal_rc 1]
    set_wire_rc -clock -layer M5
}
