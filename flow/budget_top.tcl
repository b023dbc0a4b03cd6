# ==============================================================================
# budget_top.tcl
# Port budgets timed on the block's models in a top
# ==============================================================================

# BUDGET_VIEW=model times a top that holds the block's Liberty model against
# the budgets of every mode. BUDGET_VIEW=netlist then times the same ports on
# the hand-off netlist and parasitics, as the read-back does, and judges
# both. Each session loads one corner only.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "budget top: $name is not set"
    }
    return $::env($name)
}

set view      [setting BUDGET_VIEW]
set block     [setting BUDGET_BLOCK]
set corner    [setting BUDGET_CORNER]
set modes     [setting BUDGET_MODES]
set sdc_dir   [setting BUDGET_SDC_DIR]
set netlist   [setting BUDGET_NETLIST]
set libraries [setting BUDGET_LIBS]
set work_dir  [file normalize [setting BUDGET_DIR]]
set model_tsv [setting BUDGET_MODEL_RESULT]
if {$view ni {model netlist}} {
    error "budget top: BUDGET_VIEW is model or netlist, not $view"
}

# The hand-off constraints of a mode at the session's corner
proc handoff_sdc {mode} {
    file join $::sdc_dir ${mode}_$::corner.sdc
}

set files [concat $libraries [list $netlist] [lmap mode $modes { handoff_sdc $mode }]]
if {$view eq "model"} {
    set model [setting BUDGET_MODEL]
    lappend files $model
} else {
    set spef   [setting BUDGET_SPEF]
    set result [setting BUDGET_RESULT]
    lappend files $spef $model_tsv
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        error "budget top: cannot read $file"
    }
}
file mkdir $work_dir
set started [clock seconds]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# interface, port pattern, direction; the first row that matches takes the
# port. Clock ports belong to none.
set interfaces {
    core_rst_n   core_rst_n   input
    ahb_hresetn  ahb_hresetn  input
    jtag_trst_n  jtag_trst_n  input
    scan_en      scan_en      input
    scan_mode    scan_mode    input
    scan_in      scan_in*     input
    scan_out     scan_out*    output
    smp_in       smp_*        input
    smp_out      smp_*        output
    sym_in       sym_*        input
    sym_out      sym_*        output
    ahb_in       ahb_*        input
    ahb_out      ahb_*        output
    jtag_in      jtag_*       input
    jtag_out     jtag_*       output
}

# {interface {port ...}} over every port bit but the clocks
proc interface_ports {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set members {}
    foreach {name pattern direction} $::interfaces { dict set members $name {} }
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in $clocks} continue
        set port_direction [get_property $port direction]
        set found ""
        foreach {name pattern direction} $::interfaces {
            if {[string match $pattern $port_name] && $direction eq $port_direction} {
                set found $name
                break
            }
        }
        if {$found eq ""} {
            error "budget top: port $port_name ($port_direction) belongs to no interface"
        }
        dict lappend members $found $port
    }
    dict for {name ports} $members {
        if {![llength $ports]} { error "budget top: interface $name has no port" }
    }
    return $members
}

proc interface_direction {name} {
    foreach {interface pattern direction} $::interfaces {
        if {$interface eq $name} { return $direction }
    }
    error "budget top: no interface $name"
}

# ------------------------------------------------------------------------------
# Constraints and paths
# ------------------------------------------------------------------------------

# A query that matches nothing only warns in the timer, and its constraint
# then does nothing. Here it stops the read, as in the read-back.
proc read_mode_sdc {mode file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [eval [linsert $args 0 ::plain_QUERY -quiet]]
            if {![llength $found] && "-quiet" ni $args} { error "SDC query matches nothing: QUERY $args" }
            return $found
        }]
    }
    set code [catch { read_sdc -mode $mode $file } message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$code} {
        error "budget top: $file does not read: $message"
    }
}

# Worst path of one side as {slack_ps startpoint endpoint}, or {} where the
# timer finds none.
proc worst_path {mode side direction ports} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks -scenes $mode $option $ports -path_delay $side \
        -group_path_count 1 -format summary -digits 3]
    set worst {}
    set found 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^(Startpoint\s+Endpoint\s+Slack|-+)$} $line]} continue
        if {$line eq "No paths found."} {
            set found 1
            continue
        }
        if {![regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9]+\.[0-9]+)$} $line -> start end slack]} {
            error "budget top: unparsed line in $mode ($side): $line"
        }
        set found 1
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    if {!$found} {
        error "budget top: empty path report in $mode ($side): $text"
    }
    return $worst
}

# Figures are read in picoseconds.
proc check_time_unit {} {
    with_output_to_variable text { report_units }
    if {![regexp -line {^\s*time 1ps$} $text]} {
        error "budget top: the timer's time unit is not 1ps: $text"
    }
}

proc show_path {mode side direction port} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    report_checks -scenes $mode $option $port -path_delay $side -format full_clock_expanded -digits 2
}

proc figure {path} {
    if {![llength $path]} { return - }
    return [format %.1f [lindex $path 0]]
}

proc path_text {path} {
    if {![llength $path]} { return - }
    return "[lindex $path 1] -> [lindex $path 2]"
}

# Commands of a timer-written SDC, continued lines joined
proc sdc_commands {file} {
    set stream [open $file]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}

# ------------------------------------------------------------------------------
# Model: top netlist
# ------------------------------------------------------------------------------

if {$view eq "model"} {
    set top budget_top

    # The hand-off netlist declares every port ahead of its first wire.
    set stream [open $netlist]
    set header ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(wire|assign)\M} $line]} break
        append header $line\n
    }
    close $stream
    if {![regexp "module\\s+$block\\s*\\((\[^;\]*)\\);" $header -> port_list]} {
        error "budget top: no module $block in $netlist"
    }
    set ports [lmap name [split $port_list ,] { string trim $name }]
    set declarations [lmap {line direction range name} \
        [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $header] \
        { format "    %s %s %s;" $direction $range $name }]
    if {[llength $declarations] != [llength $ports]} {
        error "budget top: [llength $ports] ports in the header of $block, [llength $declarations] declared"
    }

    set top_file $work_dir/${top}_$corner.v
    set stream [open $top_file w]
    puts $stream "// Budget top of $block, written by flow/budget_top.tcl from [file tail $netlist]"
    puts $stream "module $top ("
    puts $stream "    [join $ports ",\n    "]"
    puts $stream ");"
    puts $stream [join $declarations \n]
    puts $stream "    $block u_block ("
    puts $stream "        [join [lmap name $ports { format ".%s(%s)" $name $name }] ",\n        "]"
    puts $stream "    );"
    puts $stream "endmodule"
    close $stream

    foreach library [concat $libraries [list $model]] {
        read_liberty $library
    }
    read_verilog $top_file
    link_design $top

    # --------------------------------------------------------------------------
    # Model: constraints of each mode
    # --------------------------------------------------------------------------

    # Clocks, uncertainty, port budgets, drivers, loads and exceptions are
    # those of the block's own constraints (constraints/at_speed.sdc and
    # shift.sdc, held to the limits file by sign-off), as the timer resolved
    # them into the hand-off SDC of each mode at this corner. Four kinds of
    # line are left out, since the model cannot take them:
    #   -reference_pin names a register inside the block. The clocks stay
    #   ideal at the block's clock pins, so the timer takes the model's
    #   clock tree path out of its arcs and each budget counts from the
    #   block's registers, not from the pin.
    #   set_propagated_clock would count the budgets from the pins, and every
    #   input would then miss hold by the block's clock insertion delay.
    #   set_case_analysis is left out because the model was written without
    #   it, so each mode here differs in clocks and budgets only.
    #   set_timing_derate is already inside the model's arcs.
    #   set_max_delay from a port to a register inside the block (the AHB
    #   reset pin to the bridge's own synchronizer) bounds a path that lies
    #   wholly inside the block, which its sign-off and the netlist read-back
    #   below time; the model has no pin for that register.
    set budgets {}
    set cut_hold {}
    foreach mode $modes {
        set kept {}
        foreach command [sdc_commands [handoff_sdc $mode]] {
            if {[regexp {^\s*(current_design|set_propagated_clock|set_case_analysis|set_timing_derate)\M} $command]} continue
            regsub {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
            if {[regexp {^set_max_delay\s.*-from\s+\[get_ports\s+\{\S+\}\]\s+-to\s+\[get_cells\s} $command]} {
                puts "budget top $corner $mode: inside the block, left out: $command"
                continue
            }
            if {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)\M} $command]} {
                error "budget top: [file tail [handoff_sdc $mode]] names an object inside the block: $command"
            }
            if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\](\s+-clock_fall)?.*\s-max\s.*\[get_ports\s+\{(\S+)\}\]$} \
                    $command -> kind value clock fall port]} {
                dict set budgets $mode $port "[format %g $value] $clock[expr {$fall ne "" ? " fall" : ""}]"
            } elseif {[regexp {^set_max_delay\s.*-from\s+\[get_ports\s+\{(\S+)\}\]\s+(\S+)$} $command -> port value]} {
                dict set budgets $mode $port "max_delay [format %g $value]"
            }
            if {[regexp {^set_false_path\s+-hold\s+-from\s+(.*)$} $command -> from]} {
                foreach {match port} [regexp -all -inline {get_ports\s+\{(\S+)\}} $from] { dict set cut_hold $mode $port 1 }
            }
            lappend kept $command
        }
        set mode_file $work_dir/${top}_${mode}_$corner.sdc
        set stream [open $mode_file w]
        puts $stream "# Constraints of $top in mode $mode, written by flow/budget_top.tcl from [handoff_sdc $mode]"
        puts $stream [join $kept \n]
        close $stream

        set_mode $mode
        define_scene $mode -mode $mode -liberty [concat $libraries [list $model]]
        read_mode_sdc $mode $mode_file
    }

    # --------------------------------------------------------------------------
    # Model: slack per interface and mode
    # --------------------------------------------------------------------------

    # Every port bit is timed alone, so that one without a check is seen.
    check_time_unit
    set members [interface_ports]
    set stream [open $model_tsv w]
    puts $stream [join {mode interface ports budget setup_ps setup_path hold_ps hold_path hold_cut no_setup} \t]
    foreach mode $modes {
        dict for {name ports} $members {
            set direction [interface_direction $name]
            set worst [dict create max {} min {}]
            set worst_port [dict create max {} min {}]
            set no_setup {}
            set budget {}
            set cut 1
            foreach port $ports {
                set port_name [get_full_name $port]
                foreach side {max min} {
                    set path [worst_path $mode $side $direction $port]
                    if {![llength $path]} {
                        if {$side eq "max"} { lappend no_setup $port_name }
                        continue
                    }
                    set current [dict get $worst $side]
                    if {![llength $current] || [lindex $path 0] < [lindex $current 0]} {
                        dict set worst $side $path
                        dict set worst_port $side $port
                    }
                }
                if {[dict exists $budgets $mode $port_name]} {
                    lappend budget [dict get $budgets $mode $port_name]
                }
                if {![dict exists $cut_hold $mode $port_name]} { set cut 0 }
            }
            set budget [lsort -unique $budget]
            if {![llength $budget]} { set budget - }
            puts $stream [join [list $mode $name [llength $ports] [join $budget ,] \
                [figure [dict get $worst max]] [path_text [dict get $worst max]] \
                [figure [dict get $worst min]] [path_text [dict get $worst min]] \
                $cut [expr {[llength $no_setup] ? [join $no_setup { }] : "-"}]] \t]

            foreach side {max min} {
                set path [dict get $worst $side]
                if {[llength $path] && [lindex $path 0] < 0} {
                    puts "model $corner $mode $name: worst [expr {$side eq "max" ? "setup" : "hold"}] path"
                    show_path $mode $side $direction [dict get $worst_port $side]
                }
            }
        }
    }
    close $stream
    puts "budget top model $corner: [dict size $members] interfaces, [llength $modes] modes, [expr {[clock seconds] - $started}] s"
    exit 0
}

# ------------------------------------------------------------------------------
# Netlist: views as the read-back reads them
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $block
read_spef -name extracted $spef

set constants {}
set mode_cases {}
foreach mode $modes {
    set file [handoff_sdc $mode]
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries -spef extracted
    read_mode_sdc $mode $file
    dict set mode_cases $mode {}
    foreach command [sdc_commands $file] {
        if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{(\S+)\}\]$} $command -> value port]} {
            dict set constants $mode $port $value
            dict lappend mode_cases $mode "$port=$value"
        } elseif {[regexp {^set_case_analysis\M} $command]} {
            error "budget top: unparsed case analysis in $file: $command"
        }
    }
}
check_time_unit
puts "budget top netlist $corner: views read in [expr {[clock seconds] - $started}] s"

# The mode's constraints less case analysis are those that the model was
# written from. A mode of them is read only where a model figure needs it.
proc free_mode {mode} {
    set free ${mode}_free
    if {$free ni [sta::scenes]} {
        set file $::work_dir/${free}_$::corner.sdc
        set stream [open $file w]
        puts $stream [join [lsearch -all -inline -not -regexp [sdc_commands [handoff_sdc $mode]] \
            {^\s*set_case_analysis\M}] \n]
        close $stream
        set_mode $free
        define_scene $free -mode $free -liberty $::libraries -spef extracted
        read_mode_sdc $free $file
    }
    return $free
}

# ------------------------------------------------------------------------------
# Netlist: model rows
# ------------------------------------------------------------------------------

set stream [open $model_tsv]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[lindex $lines 0] ne [join {mode interface ports budget setup_ps setup_path hold_ps hold_path hold_cut no_setup} \t]} {
    error "budget top: unparsed header in $model_tsv: [lindex $lines 0]"
}
set members [interface_ports]
set rows {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 10} {
        error "budget top: unparsed line in $model_tsv: $line"
    }
    lassign $fields mode name count
    if {$mode ni $modes || ![dict exists $members $name] || $count != [llength [dict get $members $name]]} {
        error "budget top: $model_tsv row does not match the netlist's ports: $line"
    }
    lappend rows $fields
}
if {[llength $rows] != [llength $modes] * [dict size $members]} {
    error "budget top: [llength $rows] rows in $model_tsv, expected [expr {[llength $modes] * [dict size $members]}]"
}

# ------------------------------------------------------------------------------
# Netlist: true figures and judgement
# ------------------------------------------------------------------------------

# A model figure that misses, or a check that the model lacks, stands only
# where the netlist with the mode's own constraints meets it or holds the
# port constant, and the mode has case analysis that the model leaves out.
# A port from which the netlist has no path at all in a mode with case
# analysis is blocked by it.
proc side_status {model true constant cut blocked cases side budget} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[string is double -strict $true] && $true < 0} {
        return [list miss "$check missed on the netlist too"]
    }
    if {$budget eq "-"} {
        return [list miss "no budget in the mode's constraints"]
    }
    if {$constant ne ""} {
        if {[string is double -strict $model] && $model >= 0} { return [list met ""] }
        return [list pessimistic "held at $constant by case analysis in the mode, which the model leaves out, so the netlist has no path"]
    }
    if {$true eq "-" && $cut} {
        return [list met "no $check check, a false path in the mode"]
    }
    if {$true eq "-" && $blocked} {
        return [list met "not timed on the netlist, where case analysis ([join $cases { }]) blocks every path from the port"]
    }
    if {[string is double -strict $model] && $model >= 0} {
        return [list met ""]
    }
    if {$true eq "-"} {
        return [list miss "no $check path on the netlist, [expr {$model eq "-" ? "none" : "a miss"}] in the model"]
    }
    if {$model eq "-"} {
        return [list no_model_check "the model has no $check check, since it was written from func, where the port's $check is not timed"]
    }
    if {![llength $cases]} {
        return [list miss "$check missed in the model, no case analysis explains it"]
    }
    return [list attribute ""]
}

set stream [open $result w]
puts $stream [join {corner mode interface ports budget_ps model_setup_ps model_hold_ps true_setup_ps true_hold_ps status note} \t]
set faults {}
set counts {}
foreach fields $rows {
    lassign $fields mode name count budget model_setup model_setup_path model_hold model_hold_path cut no_setup
    set direction [interface_direction $name]
    set ports [dict get $members $name]
    set cases [dict get $mode_cases $mode]

    # The model has no check at a port that the block leaves unconnected.
    if {$no_setup ne "-"} {
        foreach port_name $no_setup {
            set net [get_nets -quiet $port_name]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} {
                lappend faults "$mode $name: port $port_name is used by the block and has no setup check in the model"
            }
        }
    }

    set values [lsort -unique [lmap port $ports {
        set port_name [get_full_name $port]
        expr {[dict exists $constants $mode $port_name] ? [dict get $constants $mode $port_name] : "timed"}
    }]]
    set constant [expr {[llength $values] == 1 && $values ne "timed" ? $values : ""}]

    set paths {}
    foreach side {max min} {
        dict set paths $side [expr {$constant ne "" ? {} : [worst_path $mode $side $direction $ports]}]
    }
    set blocked [expr {$constant eq "" && [llength $cases] &&
                       ![llength [dict get $paths max]] && ![llength [dict get $paths min]]}]

    set statuses {}
    set notes {}
    set true_figures {}
    foreach side {max min} model [list $model_setup $model_hold] model_path [list $model_setup_path $model_hold_path] {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set path [dict get $paths $side]
        set true [expr {$constant ne "" ? "constant $constant" : [figure $path]}]
        lappend true_figures $true
        lassign [side_status $model $true $constant $cut $blocked $cases $side $budget] status note

        # A model miss that the netlist meets is put down to case analysis
        # only where the netlist without it misses as well.
        if {$status eq "attribute"} {
            set free_path [worst_path [free_mode $mode] $side $direction $ports]
            set free [figure $free_path]
            if {[llength $free_path]} {
                puts "netlist $corner $mode $name: $check without case analysis"
                show_path ${mode}_free $side $direction [get_ports [lindex $free_path [expr {$direction eq "input" ? 1 : 2}]]]
            }
            if {[string is double -strict $free] && $free < 0} {
                set status pessimistic
                set note "the model keeps paths that case analysis ([join $cases { }]) removes: the netlist reads $free ps without it"
            } else {
                set status pessimistic
                set note "the netlist reads $free ps also without case analysis, so the model is pessimistic here: its ideal clocks count every clock from its own registers, where the block's budget counts from the registers of the budget's clock"
            }
        }
        lappend statuses $status
        if {$status ne "met" && $constant eq ""} {
            append note " ($check: model $model_path, netlist [path_text $path])"
        }
        if {$note ne "" && $note ni $notes} { lappend notes $note }
        if {$status ne "met"} {
            puts "netlist $corner $mode $name: $check $status, $note"
            if {[llength $path]} {
                set port [lindex $path [expr {$direction eq "input" ? 1 : 2}]]
                show_path $mode $side $direction [get_ports $port]
            }
        }
        if {$status eq "miss"} {
            lappend faults "$mode $name $check: $note"
        }
    }
    set status met
    foreach kind {no_model_check pessimistic miss} {
        if {$kind in $statuses} { set status $kind }
    }
    dict incr counts $status
    puts $stream [join [list $corner $mode $name $count $budget $model_setup $model_hold \
        {*}$true_figures $status [expr {[llength $notes] ? [join $notes {; }] : "-"}]] \t]
}
close $stream

puts "budget top $corner: [dict size $members] interfaces in [llength $modes] modes: $counts, [expr {[clock seconds] - $started}] s"
if {[llength $faults]} {
    foreach fault $faults { puts "budget top $corner: $fault" }
    file rename -force $result $result.failed
    exit 1
}
