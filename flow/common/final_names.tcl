# =============================================================================
# final_names.tcl : bracket-free names of the cells that the scripts added
# =============================================================================

# Brackets in the name of a top-level instance break the parasitics that
# sign-off writes and reads back. Layouts stitched before the scan script
# named its chain-end buffers without them are renamed here.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match scan_out_buffer_* $name] && [regexp {[][]} $name]} {
        $inst rename [string map {[ _ ] _} $name]
        incr renamed
    }
}
puts "Final names: $renamed instances renamed"
