# =============================================================================
# final_setup.tcl : top settings ahead of the final report
# =============================================================================

source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] .. common final_names.tcl]
