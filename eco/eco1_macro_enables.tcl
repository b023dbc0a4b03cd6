# ==============================================================================
# eco1_macro_enables.tcl
# ECO 1 edits: macro enables blocked in scan
# ==============================================================================

# Each bank's wen_in becomes write_enable & ~(scan_mode | scan_en) and its
# ren_in read_enable & ~scan_en; each coefficient RAM's ce_in becomes
# enable & ~scan_en and its we_in write & ~(scan_mode | scan_en), as the
# patched wrappers give. Each gate goes beside the driver of the net that it
# cuts, so that it drives the long wire to the macro pin. Each lane gets one
# scan_en inverter, one NOR2 of scan_mode and scan_en, and one link of a
# scan_mode buffer chain. The cells are left for the ECO round to place:
# ::eco_targets holds the spot of each one.

set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The gates that end P0 (ren_in, ce_in) are SLVT and strong, since they
# drive the wire to the macro pin, up to 60 um, in place of the P0 logic.
set eco_masters {
    scan_en_n     INVx2_ASAP7_75t_L
    write_allow   NOR2x1_ASAP7_75t_L
    scan_mode     BUFx2_ASAP7_75t_L
    write_enable  AND2x2_ASAP7_75t_L
    read_enable   AND2x4_ASAP7_75t_SL
    chip_enable   AND2x4_ASAP7_75t_SL
}

proc eco_master {kind} {
    set master [[ord::get_db] findMaster [dict get $::eco_masters $kind]]
    if {$master eq "NULL"} { error "eco: no master [dict get $::eco_masters $kind]" }
    return $master
}

proc eco_um {value} { expr {double($value) / $::eco_dbu} }

# New cell with its output on a new net, named for the cell
proc eco_cell {kind name} {
    if {[$::eco_block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $::eco_block [eco_master $kind] $name]
    set net  [odb::dbNet_create $::eco_block ${name}_out]
    [$inst findITerm Y] connect $net
    lappend ::eco_new_cells $name
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# The spot of a new cell, in microns
proc eco_target {inst x y} {
    dict set ::eco_targets [$inst getName] [list $x $y]
}

# ------------------------------------------------------------------------------
# Control trees
# ------------------------------------------------------------------------------

# Nets of a port's buffer tree with their polarity and driver location,
# through buffers, inverters and delay cells
proc eco_tree_nets {port_name} {
    set port [$::eco_block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "eco: no port $port_name" }
    set nets {}
    set pending [list [list [$port getNet] 1]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net polarity
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        set driver [list 0 0]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                set driver [list $x $y]
            }
        }
        dict set nets [$net getName] [list $net $polarity {*}$driver]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} continue
            set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
        }
    }
    return $nets
}

# The true-polarity tree net whose driver is nearest to a point
proc eco_nearest_tree_net {nets x y} {
    set best ""
    set best_distance 0
    dict for {name entry} $nets {
        lassign $entry net polarity driver_x driver_y
        if {!$polarity || [$net getName] eq [lindex [dict keys $nets] 0]} continue
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no tree net near $x $y" }
    return $best
}

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

proc eco_macro {lane path} {
    set name "u_lane\\\[$lane\\\].u_lane.$path.u_macro"
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { set inst [$::eco_block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "eco: no macro $name" }
    return $inst
}

# A connected macro pin
proc eco_pin {macro pin} {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$macro getName]/$pin is not connected" }
    return [list $iterm]
}

# Location of a net's driver in microns
proc eco_driver_spot {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            return [list [eco_um $x] [eco_um $y]]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Driver net of a macro pin, taken off the pin and given to a new gate input
proc eco_take_pin {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    return $net
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set ::eco_new_cells {}
set ::eco_targets   {}
set scan_en_nets    [eco_tree_nets scan_en]
set scan_mode_nets  [eco_tree_nets scan_mode]
set lanes 4
set scan_mode_source ""

# One gate on a macro pin: the pin's driver net and the enable net in, the
# pin out
proc eco_gate {kind name macro pin enable_net} {
    lassign [eco_pin $macro $pin] iterm
    set driver_net [eco_take_pin $iterm]
    set gate [eco_cell $kind $name]
    eco_connect $gate A $driver_net
    eco_connect $gate B $enable_net
    $iterm connect [[$gate findITerm Y] getNet]
    eco_target $gate {*}[eco_driver_spot $driver_net]
    return $gate
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set even [eco_macro $lane u_buffer.u_even]
    set odd  [eco_macro $lane u_buffer.u_odd]
    set coef [eco_macro $lane u_coef.u_ram]

    # lane controls, at the mean of the enable drivers
    set spots {}
    foreach macro [list $even $odd $even $odd $coef $coef] pin {ren_in ren_in wen_in wen_in ce_in we_in} {
        lappend spots [eco_driver_spot [[lindex [eco_pin $macro $pin] 0] getNet]]
    }
    set x 0.0
    set y 0.0
    foreach spot $spots {
        set x [expr {$x + [lindex $spot 0] / [llength $spots]}]
        set y [expr {$y + [lindex $spot 1] / [llength $spots]}]
    }

    set scan_en_source [eco_nearest_tree_net $scan_en_nets [expr {round($x * $eco_dbu)}] [expr {round($y * $eco_dbu)}]]
    set scan_en_n [eco_cell scan_en_n eco1_scan_en_n_l$lane]
    eco_connect $scan_en_n A $scan_en_source
    eco_target $scan_en_n $x $y
    puts "eco: lane $lane scan_en from [$scan_en_source getName]"

    if {$scan_mode_source eq ""} {
        set scan_mode_source [eco_nearest_tree_net $scan_mode_nets [expr {round($x * $eco_dbu)}] [expr {round($y * $eco_dbu)}]]
        puts "eco: scan_mode chain from [$scan_mode_source getName]"
    }
    set scan_mode [eco_cell scan_mode eco1_scan_mode_l$lane]
    eco_connect $scan_mode A $scan_mode_source
    eco_target $scan_mode $x [expr {$y + 0.27}]
    set scan_mode_source [[$scan_mode findITerm Y] getNet]

    set write_allow [eco_cell write_allow eco1_write_allow_l$lane]
    eco_connect $write_allow A [[$scan_mode findITerm Y] getNet]
    eco_connect $write_allow B $scan_en_source
    eco_target $write_allow $x [expr {$y - 0.27}]

    set scan_en_n_net   [[$scan_en_n findITerm Y] getNet]
    set write_allow_net [[$write_allow findITerm Y] getNet]

    foreach bank {even odd} macro [list $even $odd] {
        eco_gate write_enable eco1_write_enable_${bank}_l$lane $macro wen_in $write_allow_net
        eco_gate read_enable  eco1_read_enable_${bank}_l$lane  $macro ren_in $scan_en_n_net
    }
    eco_gate chip_enable  eco1_chip_enable_l$lane  $coef ce_in $scan_en_n_net
    eco_gate write_enable eco1_write_enable_coef_l$lane $coef we_in $write_allow_net
}

puts "eco: [llength $::eco_new_cells] cells added by the edits"
