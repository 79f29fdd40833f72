# Routing of a metal-only ECO with every other wire held

foreach name {ECO_ROUTE_DEF ECO_ROUTE_NETS ECO_ROUTE_OUT NUM_CORES TECH_LEF SC_LEF FASTROUTE_TCL MIN_ROUTING_LAYER
        MAX_ROUTING_LAYER GLOBAL_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route: $name is not set"
    }
}
set out_dir [file dirname $::env(ECO_ROUTE_OUT)]
file mkdir $out_dir

# Read the libraries and the patched layout
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set stream [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $stream] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: changed net $name is not in the layout"
    }
    if {[$net isSpecial]} {
        error "eco_route: changed net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco_route: changed net $name still has wiring"
    }
    dict set changed $name $net
}
close $stream
if {![dict size $changed]} {
    error "eco_route: no changed nets in $::env(ECO_ROUTE_NETS)"
}
puts "eco_route: [dict size $changed] changed nets"

# Hold every other net as special wiring. Each shape that the DEF reader made of a wire (segments with
# their extensions, vias and patches) becomes a box of the same size, so the router sees exactly the
# same metal. The wires are ROUTED, since FIXED wires stall the router.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wiring, $held_shapes shapes"
set cells [llength [$block getInsts]]

# Set the routing layers and reserves of the flow
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Route the changed nets
set start [clock milliseconds]
pin_access
global_route -congestion_report_file $out_dir/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Cure antennas by wire alone, because a metal-only ECO can add no diode
set drc_report $out_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -bridge_antennas -verbose 1
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Check the routed nets
file delete $out_dir/route_drc_check.rpt
detailed_route -check_only -output_drc $out_dir/route_drc_check.rpt
if {![file exists $out_dir/route_drc_check.rpt]} {
    error "eco_route: the router wrote no DRC report"
}
set stream [open $out_dir/route_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
set unrouted {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength [$block getInsts]] != $cells} {
    error "eco_route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# Write the routed layout and a summary for the splice
write_def $::env(ECO_ROUTE_OUT)
set stream [open $out_dir/route_summary.txt w]
puts $stream "changed_nets [dict size $changed]"
puts $stream "held_nets $held"
puts $stream "held_shapes $held_shapes"
puts $stream "unrouted_nets [llength $unrouted]"
puts $stream "drc_violations $violations"
puts $stream "antenna_violations $antenna_violations"
puts $stream "route_seconds $route_seconds"
close $stream
puts "eco_route: $violations DRC violations, $antenna_violations antenna violations, [llength $unrouted] nets unrouted"

if {[llength $unrouted]} {
    error "eco_route: nets left unrouted: $unrouted"
}
if {$violations != 0} {
    error "eco_route: $violations DRC violations left, see $drc_report"
}
