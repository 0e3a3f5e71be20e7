# =============================================================================
# routed_hold_eco.tcl : hold buffers at the last ends under the margin
# =============================================================================

# The routed repair judges hold on its working extraction, which prices most
# nets quickly, and Vt recovery follows it. In run 054 the full extraction
# then read 7.96 ps at the top, on a scan shift path. Ends that the full
# extraction puts under the margin plus a guard get one hold buffer ahead of
# the register, where setup has room for it. Only the new buffers move, and
# only the split nets are routed again.
set block [ord::get_db_block]
extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

set hold_limit  [expr {$::env(ROUTED_HOLD_MARGIN) + $::env(ROUTED_ECO_GUARD)}]
set setup_limit $::env(ROUTED_ECO_SETUP_KEEP)

# Ends under the limit, worst first
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_limit \
        -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $ends $name]} {
        continue
    }
    dict set ends $name [get_property $path slack]
}

# Setup through the end must pay for the buffer
set chosen {}
foreach {name hold_slack} $ends {
    set setup_slack [get_property [get_pins $name] slack_max]
    if {$setup_slack eq "" || $setup_slack eq "INF" || $setup_slack >= $setup_limit} {
        lappend chosen $name
        puts [format "Routed hold ECO: %s hold %.2f setup %s" $name $hold_slack $setup_slack]
    } else {
        puts [format "Routed hold ECO: %s hold %.2f left, setup %.2f" $name $hold_slack $setup_slack]
    }
}

if {[llength $chosen]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental

    set touched {}
    set buffers {}
    foreach name $chosen {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        lappend touched $net
        set buffer [insert_buffer -buffer_cell $::env(ROUTED_ECO_BUFFER) -load_pins [get_pins $name] \
            -buffer_name hold_eco -net_name hold_eco_net]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        set buffer [$block findInst $buffer_name]
        lappend buffers $buffer
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
        }
    }
    detailed_placement
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
    extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
}
puts "Routed hold ECO: [llength $chosen] of [dict size $ends] ends under $hold_limit ps buffered"
report_worst_slack -max
report_worst_slack -min
