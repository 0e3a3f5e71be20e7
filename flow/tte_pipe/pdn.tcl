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

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Register files
# =============================================================================

# Their supply pins are M4 bars. The core's M5 straps, 5.4 um apart, left
# one or two vias on each bar, and sign-off found 20.7 mV of drop at the
# record register files. Straps of their own every 2.16 um feed every bar.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
