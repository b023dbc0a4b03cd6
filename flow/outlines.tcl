# ==============================================================================
# outlines.tcl
# Outline of each level's layout
# ==============================================================================

# OUTLINE chooses a row; the released levels use "released". The stage
# scripts compute tiles, macro positions, pin spans and the grid from these
# figures, and scripts/check_floorplan.py reads the same table for its bars.
# Derivations: specification sections 9.1 (released) and 13.2 (compact). The
# low-power level keeps the compact outline (section 14).
#
#   die_width, die_height   um, a 4:1 strip; the core lies 1.08 um inside
#   control_target          um, widest control column at the west end
#   min_gap_row             um, shortest row beside a macro
#   utilization_min, _max   percent at the floorplan, cells, scan growth,
#                           taps and macros over the core; the compact and
#                           low-power outlines were fixed at 70.49% and
#                           70.66% with ECO 1's netlist, and ECO 2's cells
#                           give 71.13% and 71.24% in the same die
#                           (specification section 15.6)
#   place_density           target of global placement, a few points above
#                           the free rows' fill before repair (47% released,
#                           68% compact)
#   m5_pitch                um, pitch of the core grid's M5 strap pairs, which
#                           feed the M1 and M2 rails; the compact outline's
#                           rows beside the banks read 2.58% of drop on VDD at
#                           5.4 um (run r19) and 1.87% at 2.7 um in the
#                           flow's estimate (specification, section 13.5)
#
#   outline   die_width  die_height  control_target  min_gap_row  utilization_min  utilization_max  place_density  m5_pitch
set outline_table {
    released  290.520    72.630      30.0            14.0         53.0             55.0             0.62           5.400
    compact   254.880    63.720      21.66           8.0          70.0             71.5             0.75           2.700
    lowpower  254.880    63.720      21.66           8.0          70.0             71.5             0.75           2.700
}

proc outline_settings {name} {
    foreach {outline die_width die_height control_target min_gap_row utilization_min utilization_max \
             place_density m5_pitch} $::outline_table {
        if {$outline eq $name} {
            return [dict create die_width $die_width die_height $die_height \
                control_target $control_target min_gap_row $min_gap_row \
                utilization_min $utilization_min utilization_max $utilization_max \
                place_density $place_density m5_pitch $m5_pitch]
        }
    }
    error "outline $name is not in flow/outlines.tcl"
}

# Flow options of each outline
#
#   bar_fractional     stages that bar fractional-drive cells: place, or all
#                      (every stage, hold buffers excepted)
#   repair_constants   1: electrical repair also sees the nets that every
#                      mode holds constant
#
#   outline   bar_fractional  repair_constants
set outline_option_table {
    released  place           0
    compact   place           0
    lowpower  all             1
}

proc outline_option {option} {
    set name [env_or OUTLINE released]
    foreach {outline bar_fractional repair_constants} $::outline_option_table {
        if {$outline eq $name} {
            return [dict get [dict create bar_fractional $bar_fractional repair_constants $repair_constants] $option]
        }
    }
    error "outline $name is not in the option table of flow/outlines.tcl"
}
