# =============================================================================
# equiv_mutant.tcl : netlist copy with one gate changed
# =============================================================================

# The gate that drives the D pin of the named register becomes its dual (AND
# and OR, AOI and OAI, XOR and XNOR), with the same pins. Buffers and
# inverters in between are passed over. The register is found by its RTL
# name, which synthesis keeps, so the case survives a new netlist.

lassign $argv source copy register

# Duals with the same pins and drive
set duals {
    AND2x2   OR2x2      OR2x2    AND2x2
    AND2x4   OR2x4      OR2x4    AND2x4
    AND3x1   OR3x1      OR3x1    AND3x1
    AND4x1   OR4x1      OR4x1    AND4x1
    AND5x1   OR5x1      OR5x1    AND5x1
    NAND2x1  NOR2x1     NOR2x1   NAND2x1
    NAND2x2  NOR2x2     NOR2x2   NAND2x2
    NAND3x1  NOR3x1     NOR3x1   NAND3x1
    AOI21x1  OAI21x1    OAI21x1  AOI21x1
    AOI22x1  OAI22x1    OAI22x1  AOI22x1
    AO21x2   OA21x2     OA21x2   AO21x2
    AO22x2   OA22x2     OA22x2   AO22x2
    AO211x2  OA211x2    OA211x2  AO211x2
    AO33x2   OA33x2     OA33x2   AO33x2
    AO331x1  OA331x1    OA331x1  AO331x1
    AO332x1  OA332x1    OA332x1  AO332x1
    AO333x1  OA333x1    OA333x1  AO333x1
    XOR2x1   XNOR2x1    XNOR2x1  XOR2x1
    XOR2x2   XNOR2x2    XNOR2x2  XOR2x2
}

proc quoted {name} {
    return [regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]
}

proc fail {message} {
    puts stderr "equiv_mutant: $message"
    exit 1
}

set in [open $source r]
set text [read $in]
close $in

# -----------------------------------------------------------------------------
# Register and its data net
# -----------------------------------------------------------------------------

set pattern "\n \\S+ \\\\?[quoted $register](\\$\\S*)? +\\((\[^;\]*)\\);"
if {![regexp $pattern $text -> suffix pins]} {
    fail "no register $register in $source"
}
if {![regexp {\.D\(([^()]+)\)} $pins -> net]} {
    fail "$register has no D connection"
}

# -----------------------------------------------------------------------------
# Driving gate
# -----------------------------------------------------------------------------

while 1 {
    set net [string trim $net]
    set pattern "\n (\[A-Za-z0-9\]+)_ASAP7_75t_\[A-Z\]+ (\\S+) +\\((\[^;\]*\\.Y\\([quoted $net] *\\)\[^;\]*)\\);"
    if {![regexp -indices $pattern $text -> cell name pins]} {
        fail "no gate drives $net"
    }
    set stem [string range $text {*}$cell]
    if {[regexp {^(BUF|INV|HB)} $stem]} {
        regexp {\.A\(([^()]+)\)} [string range $text {*}$pins] -> net
        continue
    }
    break
}

if {![dict exists $duals $stem]} {
    fail "no dual for $stem, which drives the data of $register"
}
set instance [string range $text {*}$name]
set dual     [dict get $duals $stem]
set text     [string replace $text {*}$cell $dual]

set out [open $copy w]
puts -nonewline $out $text
close $out

puts "equiv_mutant: $instance ($stem) before $register is now $dual"
