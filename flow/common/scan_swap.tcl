# =============================================================================
# scan_swap.tcl : DFFHQN flops become SDFH scan flops
# =============================================================================

# The placer has no scan command on this kit, so each flop is rebuilt as its
# scan twin under the same name, with SE on scan_en and SI left for stitching.
# Synchronizer stages (the two flops of each tte_sync instance, named u_*_sync)
# stay plain, so that no chain passes through them.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    if {[regexp {_sync\\?\.stage[12]_q} $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation {*}$location
    incr swapped
}

puts "Scan swap: $swapped flops now SDFH, $kept synchronizer stages kept plain"
