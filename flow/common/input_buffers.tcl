# =============================================================================
# input_buffers.tcl : a buffer behind every data input port
# =============================================================================

# Port buffering left one input (lk_rsp_action[11] of the pipe) on a logic
# gate, which sign-off fails. Every data input that still drives anything but
# buffers gets a buffer of its own beside its pin, ahead of legalization.
# Clock ports are left to the tree.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added  0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        set inst_master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$inst_master isBlock] && ![string match BUF* [$inst_master getName]]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    set buffered [odb::dbNet_create $block "port_buffer_${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
}
global_connect
puts "Input buffers: $added added"
