# ==============================================================================
# trial_top.tcl
# Block placed once in a trial top from its views
# ==============================================================================

# The session reads only the hand-off abstract, models and netlist besides
# the kit's technology, as the top-level owner would.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trial top: $name is not set"
    }
    return $::env($name)
}

set block     [setting TRIAL_BLOCK]
set lef       [setting TRIAL_LEF]
set netlist   [setting TRIAL_NETLIST]
set corner    [setting TRIAL_CORNER]
set model     [setting TRIAL_MODEL]
set kit_lefs  [setting TRIAL_KIT_LEFS]
set site      [setting TRIAL_SITE]
set work_dir  [file normalize [setting TRIAL_DIR]]
set result    [setting TRIAL_RESULT]
set top       trial_top
set margin    20.0
file mkdir $work_dir

foreach file [concat [list $lef $netlist $model] $kit_lefs] {
    if {![file readable $file] || [file size $file] == 0} {
        error "trial top: cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------------------

# The top repeats the block's port declarations and wires every port
# straight to the block. Ports that no instance of the block uses are noted,
# since the model has no arc to give them.
set stream [open $netlist]
set text [read $stream]
close $stream
if {![regexp "module\\s+$block\\s*\\((\[^;\]*)\\);(.*?)endmodule" $text -> port_list body]} {
    error "trial top: no module $block in $netlist"
}
set ports [lmap name [split $port_list ,] { string trim $name }]
set declarations {}
set bits {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $body] {
    lappend declarations "    $direction $range $name;"
    if {$range eq ""} {
        lappend bits $name
    } else {
        scan $range {[%d:%d]} high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$name\[$bit\]" }
    }
}
if {[llength $declarations] != [llength $ports]} {
    error "trial top: [llength $ports] ports in the header of $block, [llength $declarations] declared"
}

set used {}
foreach {match net} [regexp -all -inline {\.\w+\(\s*([^()]+?)\s*\)} $body] {
    dict set used [string trimleft $net \\] 1
}
foreach {match left right} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;} $body] {
    dict set used $left 1
    dict set used $right 1
}
set unused [lmap bit $bits { if {[dict exists $used $bit]} continue; set bit }]

set top_file $work_dir/${top}_$corner.v
set stream [open $top_file w]
puts $stream "// Trial top of $block, written by flow/trial_top.tcl from [file tail $netlist]"
puts $stream "module $top ("
puts $stream "    [join $ports ",\n    "]"
puts $stream ");"
puts $stream [join $declarations \n]
puts $stream "    $block u_block ("
puts $stream "        [join [lmap name $ports { format ".%s(%s)" $name $name }] ",\n        "]"
puts $stream "    );"
puts $stream "endmodule"
close $stream

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

foreach file [concat $kit_lefs [list $lef]] {
    read_lef $file
}
read_liberty $model
read_verilog $top_file
link_design $top

set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "trial top: $lef has no macro $block"
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] \
                     [expr {$width + 1.5 * $margin}] [expr {$height + 1.5 * $margin}]]
make_tracks
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set instance [[ord::get_db_block] findInst u_block]
puts "u_block placed at [lmap value [$instance getLocation] { ord::dbu_to_microns $value }], [$instance getOrient], $width x $height um"
write_def $work_dir/${top}_$corner.def

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each pin's edge is the side of the outline nearest to its shapes. The
# abstract blocks every layer that the block uses, so a pin must touch the
# outline to be reached from the top.
set pin_rows {}
set no_shape {}
set edge_count {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend layers [$layer getName]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        }
    }
    if {![llength $boxes]} {
        lappend no_shape $name
        continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set distances [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set depth [format %.3f [dict get $distances $edge]]
    dict incr edge_count "$edge [lsort -unique $layers]"
    lappend pin_rows [list $name [string tolower [$mterm getIoType]] [join [lsort -unique $layers] ,] $edge $depth \
        [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f [expr {($y0 + $y1) / 2}]]]
}

# ------------------------------------------------------------------------------
# Timing arcs
# ------------------------------------------------------------------------------

# A port needs an arc or a check, unless the block uses it nowhere.
set roles {}
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
    if {![regexp {^u_block/(\S+) -> u_block/(\S+) (.+)$} [get_full_name $edge] -> from to role]} {
        error "trial top: edge [get_full_name $edge] not read"
    }
    dict set roles $from $role 1
    dict set roles $to $role 1
}

set faults {}
set liberty_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */$block]] { get_name $pin }]
set lef_pins [lmap row $pin_rows { lindex $row 0 }]
foreach bit $bits {
    if {$bit ni $liberty_pins} { lappend faults "port $bit has no pin in [file tail $model]" }
    if {$bit ni $lef_pins && $bit ni $no_shape} { lappend faults "port $bit has no pin in [file tail $lef]" }
}
foreach pin $liberty_pins {
    if {$pin ni $bits} { lappend faults "pin $pin of [file tail $model] is no port of $block" }
}
foreach name $no_shape { lappend faults "pin $name has no shape in [file tail $lef]" }
foreach row $pin_rows {
    lassign $row name direction layers edge depth
    if {$depth > 0} { lappend faults "pin $name lies $depth um inside the $edge edge" }
}

set stream [open $result w]
puts $stream "# Pins of $block in the trial top at $corner, written by flow/trial_top.tcl"
puts $stream "# pin direction layers edge depth_um x_um y_um (in the block) arcs"
foreach row $pin_rows {
    set name [lindex $row 0]
    set kinds [expr {[dict exists $roles $name] ? [lsort [dict keys [dict get $roles $name]]] : {}}]
    if {![llength $kinds]} {
        if {$name in $unused} {
            set kinds {unused}
        } else {
            lappend faults "port $name has no arc or check in [file tail $model]"
            set kinds {none}
        }
    }
    puts $stream [join [concat $row [list [join $kinds ,]]] \t]
}
close $stream

puts "trial top at $corner: [llength $pin_rows] signal pins, [llength $unused] unused by the block ([join $unused { }])"
dict for {key count} $edge_count { puts [format "  %-24s %4d pins" $key $count] }
if {[llength $faults]} {
    foreach fault $faults { puts "trial top: $fault" }
    file delete $result
    exit 1
}
