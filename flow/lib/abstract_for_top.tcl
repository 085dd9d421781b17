lassign $argv source target layer
if {$layer eq ""} {
    puts stderr "usage: abstract_for_top.tcl SOURCE_LEF TARGET_LEF LAYER"
    exit 2
}

# OBSTRUCTIONS LEFT TO THE TOP
# The global router halves the capacity of the layer above a macro's
# obstruction where the track pitch grows (M5 to M6 here), so over the
# partitions it counted half of the free M6 tracks. The top's flow therefore
# reads this copy and blocks the same shapes with obstructions of its own.
set in [open $source]
set out [open $target.tmp w]
set in_obstruction 0
set skip 0
set dropped 0
while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $first eq "END"} {
        set in_obstruction 0
        set skip 0
    } elseif {$in_obstruction && $first eq "LAYER"} {
        set skip [expr {[string trimright [lindex $words 1] ";"] eq $layer}]
    }

    # Only single-line rectangles are expected in an OpenROAD abstract.
    if {$skip && $first eq "POLYGON"} {
        puts stderr "$source: polygon obstruction on $layer is not handled"
        exit 1
    }
    if {$skip && ($first eq "LAYER" || $first eq "RECT")} {
        if {$first eq "RECT"} {
            incr dropped
        }
        continue
    }
    puts $out $line
}
close $in
close $out

if {$dropped == 0} {
    file delete $target.tmp
    puts stderr "$source: no obstruction on $layer"
    exit 1
}
file rename -force $target.tmp $target
puts "$target: $dropped obstruction rectangles on $layer left to the top"
