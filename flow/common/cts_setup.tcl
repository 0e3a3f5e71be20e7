# =============================================================================
# cts_setup.tcl : clock wires and macro clock pins before the tree
# =============================================================================

# The tree is routed on M4 and M5, so its wires are estimated on M5 rather
# than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The level's own cell padding holds for the legalization behind the tree
if {[info exists ::env(PLACEMENT_PADDING_TCL)] && $::env(PLACEMENT_PADDING_TCL) ne ""} {
    source $::env(PLACEMENT_PADDING_TCL)
}

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, which costs hold buffers on every macro input. Their clock
# pins leave the clock port's net here, and cts.tcl hangs them on the
# register tree once it is built. Hardened blocks named in CTS_TREE_BLOCKS
# stay on the tree, which balances them by the insertion delay of their views.
set tree_blocks [expr {[info exists ::env(CTS_TREE_BLOCKS)] ? $::env(CTS_TREE_BLOCKS) : {}}]
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [lsearch -exact $tree_blocks [$master getName]] < 0} {
                lappend ::macro_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName] [$net getName]]
                $iterm disconnect
            }
        }
    }
}
puts "Clock setup: [llength $::macro_clock_pins] macro clock pins taken off the tree"
