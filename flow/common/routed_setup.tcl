# =============================================================================
# routed_setup.tcl : fences and constraints before the routed repair
# =============================================================================

# Fences steer placement only. In a full fence the legalizer found no site
# for a repair cell and the whole round was taken back, so they go now that
# every cell stands where it was routed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The port budgets count from the mean clock arrival, which the routed clock
# wires have moved since the tree was built, so the constraints are read
# again on extracted wires. The cuts get the resistance that the kit's
# setRC.tcl gives them (ohms), since its LEF leaves it at zero.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Clock nets that the router led round a crowded area. The placement
# estimate and the global routes cannot see such a detour: in run 054 one
# net between tree cells at the top read 42 ps at placement and 76 ps on the
# global routes, and 114 ps extracted, and its registers took their clock
# 118 ps after those that feed them. Nets between tree cells are mended
# first and the nets to registers after, so that a slew taken over from the
# net before is not mended twice. Only the new and resized cells move, and
# only the changed nets are routed again.
source $::env(CLOCK_NETS_TCL)
foreach net_limit [list 1e9 $::env(CLOCK_ROUTED_SLEW)] {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set ::clock_net_cells {}
    set ::clock_net_touched {}
    global_route -start_incremental
    set changed [mend_clock_nets $::env(CLOCK_ROUTED_SLEW) $net_limit routed_ [expr {$net_limit < 1e9 ? 2 : 1}]]
    foreach inst $::clock_net_cells {
        $inst setPlacementStatus PLACED
    }
    if {$changed} {
        detailed_placement
        foreach inst $::clock_net_cells {
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL"} {
                    lappend ::clock_net_touched [$pin getNet]
                }
            }
        }
        foreach net [lsort -unique $::clock_net_touched] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_connect
    }
    global_route -end_incremental
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$changed} {
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
        extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
}
puts "Routed clock nets: $::clock_net_copies tree buffers copied, $::clock_net_repeaters root repeaters and $::clock_net_gates clock gates sized up for slew"

# Port registers that the routed tree left late. In run 054 three BIST
# result registers of the pipe stood 45 ps after the mean on extracted
# wires, against sign-off's 33.9 ps, behind a leaf buffer whose input lay
# 6 ps from it. Late ones move one level up, as at the tree stage, and only
# their clock nets are routed again.
if {[info exists ::env(PORT_REGISTER_ROUTED_SKEW)]} {
    source $::env(PORT_REGISTERS_TCL)
    set port_registers [port_register_pins]
    global_route -start_incremental
    set touched [move_late_port_registers $port_registers [clock_means] $::env(PORT_REGISTER_ROUTED_SKEW)]
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {[llength $touched]} {
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
        extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    puts "Routed port registers: [expr {[llength $touched] / 2}] of [dict size $port_registers] one level up"
}

# A level may narrow the cells that the repair can add or size into
if {[info exists ::env(ROUTED_DONT_USE)] && $::env(ROUTED_DONT_USE) ne ""} {
    set_dont_use $::env(ROUTED_DONT_USE)
}
