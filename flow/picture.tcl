# ==============================================================================
# picture.tcl
# Pictures of a placed DEF for review
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file [env_or DEF_FILE $results_dir/3_place.def]
set stage    [file rootname [file tail $def_file]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block  [ord::get_db_block]
set width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set pixels 2400

# Display controls only take effect per image in batch mode.
proc picture {file options {pixels 0}} {
    if {$pixels == 0} {
        set pixels $::pixels
    }
    set arguments {}
    foreach {control visible} $options {
        lappend arguments -display_option [list $control $visible]
    }
    save_image -width $pixels {*}$arguments $file
}

# Small overview for the README: cells, macros and pins
picture $reports_dir/${stage}_overview.png {
    "Nets/Power"               false
    "Nets/Ground"              false
    "Nets/Signal"              false
    "Nets/Clock"               false
    "Instances/StdCells/*"     true
    "Heat Maps/Placement Density" true
    "Misc/Scale bar"           true
} 800

# Cells, macros and pins without the grid
picture $reports_dir/${stage}_placement.png {
    "Nets/Power"               false
    "Nets/Ground"              false
    "Nets/Signal"              false
    "Nets/Clock"               false
    "Misc/Instances/Blockages" true
    "Misc/Scale bar"           true
}

# Power grid over the macros
picture $reports_dir/${stage}_grid.png {
    "Instances/StdCells/*"     false
    "Nets/Power"               true
    "Nets/Ground"              true
    "Shape Types/Routing/*"    true
    "Nets/Signal"              false
    "Nets/Clock"               false
}

# Placement density
picture $reports_dir/${stage}_density.png {
    "Nets/Power"               false
    "Nets/Ground"              false
    "Nets/Signal"              false
    "Nets/Clock"               false
    "Heat Maps/Placement Density" true
}
