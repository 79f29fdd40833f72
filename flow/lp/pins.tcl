# Pins of release 1.2

# Place every signal pin where the abstract of release 1.1 has it, fixed, so that the block is a drop-in.
# The supply pins come from the power grid, as in 1.0.
set abstract views/eco1/occlusion_blender.lef
set lef [open $abstract]
set pin ""
set placed 0
foreach line [split [read $lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set use ""
            set layer ""
            set shapes 0
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin eq "" || $use ne "SIGNAL"} {
                continue
            }
            incr shapes
            if {$shapes > 1} {
                error "pins: $pin has more than one shape in $abstract"
            }
            lassign [lrange $words 1 4] x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $lef
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
if {$placed != $ports} {
    error "pins: $placed pins placed from $abstract, but the block has $ports signal ports"
}
puts "pins: $placed pins placed where release 1.1 has them"
