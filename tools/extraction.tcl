# =============================================================================
# extraction.tcl : extraction of routed wires for timing
# =============================================================================

# The layout tool's own extraction mode for timing. The project's routed
# scripts call this procedure, so that they name no option of the tool.
proc extract_routed_wires {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
