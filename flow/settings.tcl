# ==============================================================================
# settings.tcl
# Libraries, corners and layers of the layout flow
# ==============================================================================

set design_name   delphinium_cdr
set project_root  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results_dir   [file normalize [env_or RESULTS_DIR $project_root/build/flow]]
set reports_dir   [file normalize [env_or REPORTS_DIR $results_dir/reports]]
set netlist_file  [env_or NETLIST     $results_dir/1_synth.v]
set sdc_file      [env_or SDC_FILE    $project_root/constraints/func.sdc]
file mkdir $results_dir $reports_dir

set_thread_count [env_or THREADS 8]

# Settings that only the tool in use understands
foreach file [env_or TOOL_SETTINGS ""] {
    source $file
}

# Stage database in and out, by default the chain's own names
proc stage_db {direction default} {
    global results_dir
    if {$direction eq "in"} {
        return [file normalize [env_or IN_DB $results_dir/$default]]
    }
    set path [file normalize [env_or OUT_DB $results_dir/$default]]
    file mkdir [file dirname $path]
    return $path
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Setup closes at SS (0.63 V, 100 C), hold at SS and FF.
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner} {
    global lib_dir macro_masters
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macro views are typical only, so every corner reads the same file.
    foreach master $macro_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Plain DFFHQx4 has no scan twin, and the fractional drive strengths crowd M1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

proc read_views {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_slow_libs {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# ------------------------------------------------------------------------------
# Layers and parasitics
# ------------------------------------------------------------------------------

# Signals stay on M7 and below. M1 is left to the cells' own pins, and M8 and
# M9 carry supply only.
set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_layer_horizontal  M4
set pin_layer_vertical    M5

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform's clock estimate is an M1-class wire. The tree runs on M5.
    set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An SDC object query that finds nothing is only a warning in the timer, and
# the constraint built on it then does nothing. While an SDC is read here such
# a query is an error, unless it asks for -quiet.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc read_sdc_checked {file args} {
    set wrapped {}
    foreach query $::sdc_queries {
        if {[info commands ::$query] eq ""} continue
        lappend wrapped $query
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "SDC query matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set code [catch { uplevel #0 [list read_sdc {*}$args $file] } message options]
    foreach query $wrapped {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    return -options $options $message
}

# ------------------------------------------------------------------------------
# Hooks of other stages
# ------------------------------------------------------------------------------

# SCAN_HOOKS lists the scan steps that run. Leaving one out gives a look at a
# layout while the chains are being worked on.
proc source_hook {name} {
    global project_root
    set hook $project_root/flow/$name
    if {[file rootname $name] ni [env_or SCAN_HOOKS {scan_swap scan_stitch}]} {
        puts "$name is not in SCAN_HOOKS, step skipped"
        return 0
    }
    if {[file exists $hook]} {
        puts "Sourcing $hook"
        uplevel #0 [list source $hook]
        return 1
    }
    puts "No $hook, step skipped"
    return 0
}
