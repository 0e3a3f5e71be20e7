# =============================================================================
# equiv_netlist.tcl : netlist copy for the equivalence check
# =============================================================================

# The output ports named after the two files become internal wires, as the
# reference loses them too. Instances without connections (taps, fill,
# decaps) are left out, because they have no Liberty view.

lassign $argv source copy
set ports [lrange $argv 2 end]

set in [open $source r]
set text [read $in]
close $in

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
    set before [string length $header]
    regsub "\\m$port\\s*,\\s*" $header "" header
    if {[string length $header] == $before} {
        regsub ",\\s*$port\\s*\\)" $header ")" header
    }
    if {[string length $header] == $before} {
        puts stderr "equiv_netlist: $port is not in the port list of $source"
        exit 1
    }
    if {![regsub "\n output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;" $body "\n wire \\1$port;" body]} {
        puts stderr "equiv_netlist: $port is not declared as an output in $source"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Physical-only instances
# -----------------------------------------------------------------------------

set dropped [regsub -all -line {^ [A-Za-z0-9_]+ \S+\s*\(\);\n} $body "" body]

set out [open $copy w]
puts -nonewline $out $header$body
close $out

puts "equiv_netlist: [llength $ports] ports made internal, $dropped unconnected instances left out"
