# =============================================================================
# pdn.tcl : top power grid, M1 to M9
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails and M5 straps as in the pipes, sparse M6 and M7 straps to reach the
# mesh, and an M8/M9 mesh that carries the bump current. Cut pitches keep
# the V6 and V8 arrays at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8  -offset 2.0

# Nine straps of each net per 50 um bump pitch, 1.776 um wide and 1 um
# apart, put three straps of each net under every 16 um bump. M9 carries
# most of the drop, so these take all the area that the kit's spacing allows.
add_pdn_stripe -grid core -layer M8 -width 1.776 -spacing 1.0 -pitch 5.556 -offset 5.975 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.776 -spacing 1.0 -pitch 5.556 -offset 5.975 -starts_with POWER

# Rows that stop at a bank's halo in the centre channel ended 4.7 um short of
# the next M5 strap, and a clock leaf buffer at such a row end left 2.2% of
# drop at sign-off (run 039). A strap pair stands 0.1 um inside the row ends
# at each side of every bank, as at the pipe's register files.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set bank_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend bank_edges west [expr {[[$inst getBBox] xMin] / double($dbu)}]
        lappend bank_edges east [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
}

set rows_halo  1.08
set pair_width [expr {0.12 + 0.072 + 0.12}]
set offsets {}
foreach {side edge} $bank_edges {
    if {$side eq "west"} {
        lappend offsets [expr {$edge - $rows_halo - 0.1 - $pair_width - $core_left}]
    } else {
        lappend offsets [expr {$edge + $rows_halo + 0.1 - $core_left}]
    }
}
foreach offset [lsort -real -unique $offsets] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Pipes
# =============================================================================

# M7 straps of their own over the pipes, one pair on each pipe's centre
# line. The IR solver draws a block's current at the centres of its supply
# pins, which all lie on that line. The top routes no signals on M7 there.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells tte_pipe -halo {0 0 0 0}
add_pdn_stripe -grid pipes -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.38 -starts_with POWER
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pipes -layers {M7 M8} -cut_pitch 0.078

# =============================================================================
# Table banks
# =============================================================================

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
