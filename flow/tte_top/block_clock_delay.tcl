# =============================================================================
# block_clock_delay.tcl : clock pins of the pipes set back behind the tree
# =============================================================================

# The tree builder balanced the pipes' clock pins short of their insertion
# delay, and their registers came about 100 ps ahead of the top's mean
# arrival. The stream inputs, which the pipes capture, then missed by that
# much, while the pipes' outputs had over 120 ps to spare. Each pipe's clock
# pin is set back by a chain of buffers, added one at a time while the
# arrival comes nearer to BLOCK_CLOCK_DELAY_PS later.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(BLOCK_CLOCK_BUFFER)]
set target $::env(BLOCK_CLOCK_DELAY_PS)
set dbu    [$block getDbUnitsPerMicron]

proc pin_arrival {name} {
    estimate_parasitics -placement
    get_property [get_pins $name] arrival_max
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_TREE_BLOCKS) [[$inst getMaster] getName]] < 0} {
        continue
    }
    set pin_name "[$inst getName]/$::env(BLOCK_CLOCK_PIN)"
    set clock_pin [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
    set box [$clock_pin getBBox]
    set start [pin_arrival $pin_name]
    set added 0
    set step 0
    set delay 0
    while {$delay + $step / 2 < $target && $added < 16} {
        set net [$clock_pin getNet]
        set name "[$inst getName]_clock_delay_$added"
        set buffer [odb::dbInst_create $block $master $name]
        set out_net [odb::dbNet_create $block ${name}_net]
        $out_net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $clock_pin connect $out_net
        $buffer setLocation [expr {[$box xMin] - ($added + 1) * $dbu}] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added
        set step [expr {[pin_arrival $pin_name] - $start - $delay}]
        set delay [expr {$delay + $step}]
    }
    puts [format "Block clock delay: %s behind %d %s, %.1f ps later" [$inst getName] $added \
        $::env(BLOCK_CLOCK_BUFFER) [expr {[pin_arrival $pin_name] - $start}]]
}
global_connect
