# =============================================================================
# pins.tcl : pipe pin plan
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Pins sit on every second M4 track (0.012 um offset, 0.048 um pitch), which
# the top's tracks meet in upright and flipped copies alike.
set pin_pitch 0.096

# Ports of a bus in bit order, most significant first
proc ports_of {block patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend bits [$bterm getName]
            }
        }
        lappend found {*}[lsort -dictionary -decreasing $bits]
    }
    return $found
}

# Places ports downwards from the track nearest y_start
proc place_column {names x y_start pitch} {
    set y [expr {0.012 + round(($y_start - 0.012) / 0.048) * 0.048}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    return $y
}

# =============================================================================
# Outer edge (west): MAC stream above classifier stream
# =============================================================================

set rx_ports [ports_of $block {rx_tvalid rx_tready rx_tlast rx_tuser* rx_tkeep* rx_tdata*}]
set tx_ports [ports_of $block {tx_tvalid tx_tready tx_tlast tx_tuser* tx_tkeep* tx_tdata*}]

set rx_span [expr {[llength $rx_ports] * $pin_pitch}]
set tx_span [expr {[llength $tx_ports] * $pin_pitch}]

place_column $rx_ports 0.0 [expr {0.75 * $die_height + $rx_span / 2}] $pin_pitch
place_column $tx_ports 0.0 [expr {0.25 * $die_height + $tx_span / 2}] $pin_pitch

# =============================================================================
# Inner edge (east): lookup nearest the north end, then the rest
# =============================================================================

set inner_ports [ports_of $block {
    lk_rsp_valid lk_rsp_hit lk_rsp_error lk_rsp_action* lk_req_credit
    lk_req_valid lk_req_hash* lk_req_key*
    core_clk core_rst_n
    cfg_valid cfg_addr* cfg_wdata* ev_*
    test_mode scan_en mbist_en scan_in* scan_out* mbist_done mbist_fail mbist_result*
}]

place_column $inner_ports $die_width [expr {$die_height - 4.0}] $pin_pitch

set missing {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins without a place: $missing"
}
