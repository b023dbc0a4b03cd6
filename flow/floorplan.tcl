# ==============================================================================
# floorplan.tcl
# Outline, rows, tracks, pins, macros and taps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $netlist_file
link_design $design_name
read_sdc_checked $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ==============================================================================
# Outline
# ==============================================================================

# Cell and macro area, with every plain flop counted at its scan twin's size
set scan_master  [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area    [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area    0.0
set macro_area   0.0
set plain_flops  0
set scan_growth  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
        incr plain_flops
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}

# The released outline was frozen with the RTL, at 54% starting utilization
# of the scan-inserted netlist, and the compact outline at 70% of the patched
# netlist. OUTLINE chooses one from flow/outlines.tcl; the derivations are in
# the specification. A later netlist only changes the utilization printed here.
source [file join [file dirname [info script]] outlines.tcl]
set outline_name  [env_or OUTLINE released]
set outline       [outline_settings $outline_name]
set die_width     [dict get $outline die_width]
set die_height    [dict get $outline die_height]
set core_margin   1.080
set row_height    0.270
set site_width    0.054
set tap_distance  25.0

set core_width  [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set rows        [expr {round($core_height / $row_height)}]
set sites       [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "core $core_width x $core_height um is off the row and site grid"
}

set tap_cell   [$db findMaster $tap_master]
set tap_area   [expr {[um [$tap_cell getWidth]] * [um [$tap_cell getHeight]]}]
set tap_total  [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set fixed_area [expr {$cell_area + $scan_growth + $macro_area}]
set start_util [expr {($fixed_area + $tap_total) / ($core_width * $core_height)}]

puts [format "Outline  %s, die %.3f x %.3f um (aspect %.3f)" $outline_name $die_width $die_height \
    [expr {$die_width / $die_height}]]
puts [format "         core  %.3f x %.3f um, %d rows of %d sites" \
    $core_width $core_height $rows $sites]
puts [format "Area     cells %.1f um2, scan growth %.1f um2 (%d flops)" \
    $cell_area $scan_growth $plain_flops]
puts [format "         macros %.1f um2, taps %.1f um2 (estimate)" $macro_area $tap_total]
puts [format "         utilization %.2f %% of the frozen outline" [expr {100.0 * $start_util}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site_name

# ==============================================================================
# Tracks
# ==============================================================================

# Offsets and pitches follow the cell and macro pin grids of the kit.
#   layer  x_offset  x_pitch  y_offset  y_pitch
set track_table {
    M1     0.009     0.036    0.009     0.036
    M3     0.009     0.036    0.009     0.036
    M4     0.009     0.036    0.012     0.048
    M5     0.012     0.048    0.012     0.048
    M6     0.012     0.048    0.016     0.064
    M7     0.016     0.064    0.016     0.064
    M8     0.116     0.080    0.116     0.080
    M9     0.116     0.080    0.116     0.080
}
foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
        -y_offset $y_offset -y_pitch $y_pitch
}

# M2 carries seven tracks per cell row, spaced to meet the cells' pins.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# ==============================================================================
# Macros
# ==============================================================================

# Control column at the west end, then one tile per lane. The ingress row
# runs under the north edge, and each lane's macros stand in a band against it.
set control_target  [dict get $outline control_target]
set control_minimum 20.0
set ingress_height  [expr {20 * $row_height}]
set macro_halo      1.080
set min_tap_row     [dict get $outline min_gap_row]
set macro_grid_y    0.048

# Sort the macros by lane and role
set lanes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        error "Macro $name lies outside every lane"
    }
    if {[string match *u_even* $name]} {
        set role even
    } elseif {[string match *u_odd* $name]} {
        set role odd
    } elseif {[string match *u_coef* $name]} {
        set role coef
    } else {
        error "Macro $name has no known role"
    }
    if {[info exists macro($lane,$role)]} {
        error "Lane $lane has two $role macros"
    }
    set macro($lane,$role) $inst
    set lanes [expr {max($lanes, $lane + 1)}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach role {even odd coef} {
        if {![info exists macro($lane,$role)]} {
            error "Lane $lane has no $role macro"
        }
    }
}

proc macro_width {inst} {
    return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [um [[$inst getMaster] getHeight]]
}

# The router reaches the macros' M4 pins cleanly only when their edge lies on
# an M5 track, where a via can drop at the pin. Off that grid the wires jog
# on M4 beside the macro's own supply bars, which left about 800 spacing
# markers at two banks. The pin edge therefore moves at least 0.1 um away
# from the macro's back and onto the next track, so that macros placed back
# to back part by more than the M4 spacing between their obstructions.
set m5_track_offset 0.012
set m5_track_pitch  0.048
set back_clearance  0.100

proc put_macro {inst x y orient} {
    global m5_track_offset m5_track_pitch back_clearance
    if {$orient eq "MY"} {
        set pin_edge [expr {$x + [macro_width $inst]}]
        set tracks [expr {ceil(($pin_edge + $back_clearance - $m5_track_offset) / $m5_track_pitch - 1e-6)}]
    } else {
        set pin_edge $x
        set tracks [expr {floor(($pin_edge - $back_clearance - $m5_track_offset) / $m5_track_pitch + 1e-6)}]
    }
    set shift [expr {$m5_track_offset + $tracks * $m5_track_pitch - $pin_edge}]
    set x [expr {round(($x + $shift) * 1000.0) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# A tile needs both of its gaps wide enough for rows of min_gap_row. Where the core
# is too short for that beside a full control column, the column gives way.
set bank_width [macro_width $macro(0,even)]
set coef_width [macro_width $macro(0,coef)]
# Each macro beside a gap may move into it by up to the clearance and one
# M5 track when its pin edge is put on the track grid.
set snap_allowance [expr {$back_clearance + $m5_track_pitch}]
set tile_minimum [expr {2 * $bank_width + $coef_width + 2 * ($min_tap_row + 2 * $macro_halo + 2 * $snap_allowance) + 6 * $site_width}]
set control_width [expr {min($control_target, $core_urx - $core_llx - $lanes * $tile_minimum)}]
if {$control_width < $control_minimum} {
    error [format "Control column of %.2f um is under %.1f um: the core is too short" \
        $control_width $control_minimum]
}
puts [format "Control column %.3f um, tiles of %.3f um or more" $control_width $tile_minimum]

set band_top  [expr {$core_ury - $ingress_height}]
set tile_width [expr {($core_urx - $core_llx - $control_width) / $lanes}]

# Even lanes run coefficient RAM, logic column, even bank, channel, odd bank
# from west to east. Odd lanes are the mirror image, so neighbouring tiles meet
# back to back at their odd banks or at their RAMs, with no sliver of rows
# between them.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set tile_west [snap_near [expr {$core_llx + $control_width + $lane * $tile_width}] $site_width]
    set tile_east [snap_near [expr {$core_llx + $control_width + ($lane + 1) * $tile_width}] $site_width]
    if {$lane == $lanes - 1} {
        set tile_east $core_urx
    }
    set even $macro($lane,even)
    set odd  $macro($lane,odd)
    set coef $macro($lane,coef)
    set bank_width [macro_width $even]
    set coef_width [macro_width $coef]
    set open_width [expr {$tile_east - $tile_west - 2 * $bank_width - $coef_width}]
    set column [snap_down [expr {$open_width / 2.0}] $site_width]
    set channel [expr {$open_width - $column}]
    foreach gap [list $column $channel] {
        if {$gap - 2 * $macro_halo - 2 * $snap_allowance < $min_tap_row} {
            error [format "Lane %d: a %.2f um gap leaves rows too short for taps" $lane $gap]
        }
    }

    set bank_y [snap_down [expr {$band_top - [macro_height $even]}] $macro_grid_y]
    set coef_y [snap_down [expr {$band_top - [macro_height $coef]}] $macro_grid_y]

    # Pins sit on the west edge in R0 and on the east edge in MY.
    if {$lane % 2 == 0} {
        set coef_x $tile_west
        set even_x [expr {$coef_x + $coef_width + $column}]
        set odd_x  [expr {$tile_east - $bank_width}]
        put_macro $coef $coef_x $coef_y MY
        put_macro $even $even_x $bank_y MY
        put_macro $odd  $odd_x  $bank_y R0
    } else {
        set odd_x  $tile_west
        set even_x [expr {$odd_x + $bank_width + $channel}]
        set coef_x [expr {$tile_east - $coef_width}]
        put_macro $odd  $odd_x  $bank_y MY
        put_macro $even $even_x $bank_y R0
        put_macro $coef $coef_x $coef_y R0
    }
    set lane_span($lane) [list $tile_west $tile_east]
    puts [format "Lane %d  tile %.3f..%.3f  column %.3f  channel %.3f" \
        $lane $tile_west $tile_east $column $channel]
}

# Keep-outs around every macro, matching the rows cut by the tap step
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [dbu $core_llx])}] \
        [expr {max([$box yMin] - $halo, [dbu $core_lly])}] \
        [expr {min([$box xMax] + $halo, [dbu $core_urx])}] \
        [expr {min([$box yMax] + $halo, [dbu $core_ury])}]
}

# ==============================================================================
# Pins
# ==============================================================================

proc ports_with_prefix {prefix} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match "${prefix}*" $name] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Spread ports evenly between two points of one edge, on the layer's tracks
proc spread_pins {names edge from to} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $edge {
            north { set layer $pin_layer_vertical;   set location [list $position [expr {$die_height - 0.12}]] }
            south { set layer $pin_layer_vertical;   set location [list $position 0.12] }
            west  { set layer $pin_layer_horizontal; set location [list 0.12 $position] }
        }
        if {$layer eq $pin_layer_vertical} {
            set size {0.024 0.240}
        } else {
            set size {0.240 0.024}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# North: sample data along the whole edge, control and clock at the centre
set sample_data [ports_with_prefix smp_data]
set sample_ctrl {}
foreach name [ports_with_prefix smp_] {
    if {[lsearch -exact $sample_data $name] < 0} {
        lappend sample_ctrl $name
    }
}
set half_data [expr {[llength $sample_data] / 2}]
set half_ctrl [expr {[llength $sample_ctrl] / 2}]
set north [concat \
    [lrange $sample_data 0 [expr {$half_data - 1}]] \
    [lrange $sample_ctrl 0 [expr {$half_ctrl - 1}]] \
    [ports_with_prefix core_clk] [ports_with_prefix core_rst_n] \
    [lrange $sample_ctrl $half_ctrl end] \
    [lrange $sample_data $half_data end]]
spread_pins $north north $core_llx $core_urx

# South: each lane's record word under its own tile, handshake in the middle
for {set lane 0} {$lane < $lanes} {incr lane} {
    set word {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend word "sym_data\[$bit\]"
    }
    lassign $lane_span($lane) west east
    spread_pins $word south [expr {$west + 1.0}] [expr {$east - 1.0}]
}
set middle [lindex $lane_span([expr {$lanes / 2}]) 0]
spread_pins [concat [ports_with_prefix sym_valid] [ports_with_prefix sym_ready]] south \
    [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# West: AHB at the top, then TAP, then scan
set west [concat [ports_with_prefix ahb_] [ports_with_prefix jtag_] [ports_with_prefix scan_]]
spread_pins [lreverse $west] west $core_lly $core_ury

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "Ports without a side: $unplaced"
}

# ==============================================================================
# Taps
# ==============================================================================

tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_master \
    -endcap_master   $tap_master \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# ==============================================================================
# Scan flop swap
# ==============================================================================

source_hook scan_swap.tcl

report_design_area
write_db [stage_db out 2_floorplan.odb]
