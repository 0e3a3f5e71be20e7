# =============================================================================
# pdn.tcl : pipe power grid, M1 to M6
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails on M1 and M2, M5 straps across them, and M6 straps that are the
# block's supply pins for the top's M7 mesh. M6 carries no signals here, so
# it is dense. Its straps keep to the 0.64 um width limit (M6.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 2.88 -offset 0.6

# =============================================================================
# Straps at the register files' west edges
# =============================================================================

# Rows that stop at a register file's halo ended up to 3.7 um past the last
# M5 strap, and the large clock buffer beside each clock pin drew its current
# through that length of 18 nm rail. One strap pair per column of register
# files is placed 0.1 um inside the row ends, for about eight M5 tracks each.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set west_edges {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        lappend west_edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}

set rows_halo  1.08
set pair_width [expr {0.12 + 0.072 + 0.12}]
foreach edge [lsort -real -unique $west_edges] {
    set offset [expr {$edge - $rows_halo - 0.1 - $pair_width - $core_left}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Register files
# =============================================================================

# Their supply pins are M4 bars. The core's M5 straps, 5.4 um apart, left
# one or two vias on each bar, and sign-off found 20.7 mV of drop at the
# record register files. Straps of their own every 2.16 um feed every bar.
define_pdn_grid -name payload_files -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid payload_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid payload_files -layers {M4 M5}
add_pdn_connect -grid payload_files -layers {M5 M6}

# A 32x46 file is 6.08 um wide, so straps every 2.16 um left two vias on
# each of its bars, and its straps stand twice as dense.
define_pdn_grid -name record_files -voltage_domains CORE -macro \
    -cells {fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid record_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.1
add_pdn_connect -grid record_files -layers {M4 M5}
add_pdn_connect -grid record_files -layers {M5 M6}
