# ==============================================================================
# eco_route_nets.tcl
# Routes only the ECO's touched nets, others held
# ==============================================================================

# The router moves untouched neighbours when it routes an ECO in place. Here
# the ECO's DEF is read into a scratch session, every other routed net
# becomes a special net whose shapes are special wires, and only the touched
# nets are routed. Their wiring is then spliced into the ECO's DEF.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [env_or ECO_DEF_IN ""]

set block [ord::get_db_block]
set stream [open [env_or ECO_NETS ""]]
set touched {}
foreach name [split [string trim [read $stream]] \n] {
    if {[$block findNet $name] eq "NULL"} { error "eco: touched net $name is not in the DEF" }
    dict set touched $name 1
}
close $stream

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as $shapes special shapes, [dict size $touched] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc [env_or ECO_DRC_REPORT eco_route_drc.rpt] -verbose 1

set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} { error "eco: nets left unrouted: $unrouted" }

write_def [env_or ECO_DEF_OUT ""]
