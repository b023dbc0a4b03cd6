# ============================================================================
# scan_swap.tcl
# Replace every flop with a scannable one
# ============================================================================

set scan_block [ord::get_db_block]

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_swap: cell $name is not in the loaded libraries"
  }
  return $master
}

proc scan_copy_place {from to} {
  set status [$from getPlacementStatus]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    set location [$from getLocation]
    $to setLocation [lindex $location 0] [lindex $location 1]
    $to setOrient [$from getOrient]
    $to setPlacementStatus PLACED
  }
  set group [$from getGroup]
  if {$group ne "NULL"} {
    $group addInst $to
  }
}

proc scan_new_inst {master name module} {
  if {$module eq "NULL"} {
    return [odb::dbInst_create [ord::get_db_block] $master $name]
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name 0 $module]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_port [$scan_block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: the block has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Plain flops to SDFH
# ----------------------------------------------------------------------------

set swapped      [dict create]
set async_flops  {}
set unscannable  {}

foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set name   [$inst getName]
    set module [$inst getModule]
    set nets   [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_flop [scan_new_inst [scan_master SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan $module]
    scan_copy_place $inst $scan_flop
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    dict incr swapped "SDFHx${drive}_ASAP7_75t_$vt"
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_} $master_name]} {
    lappend async_flops $inst
  } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}

if {[llength $unscannable] > 0} {
  error "scan_swap: no scan form for [llength $unscannable] flops: [lrange $unscannable 0 19]"
}

# ----------------------------------------------------------------------------
# Scan muxes for asynchronous-clear flops
# ----------------------------------------------------------------------------

# The kit has no 2:1 mux, so AO22 selects with scan_en and its complement.
set mux_count 0
if {[llength $async_flops] > 0} {
  set vt [lindex [split [[[lindex $async_flops 0] getMaster] getName] _] end]
  set scan_en_n [$scan_block findNet scan_en_n]
  if {$scan_en_n eq "NULL"} {
    set scan_en_n [odb::dbNet_create $scan_block scan_en_n]
    set inverter [odb::dbInst_create $scan_block [scan_master INVx2_ASAP7_75t_$vt] scan_en_inv]
    [$inverter findITerm A] connect $scan_en_net
    [$inverter findITerm Y] connect $scan_en_n
  }
  set mux_master [scan_master AO22x1_ASAP7_75t_$vt]

  foreach flop $async_flops {
    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    if {$d_net ne "NULL"} {
      set driver [$d_net getFirstOutput]
      if {$driver ne "NULL" && [string match scan_mux_* [[$driver getInst] getName]]} {
        continue
      }
    }
    set mux [scan_new_inst $mux_master scan_mux_$mux_count [$flop getModule]]
    set mux_net [odb::dbNet_create $scan_block scan_mux_${mux_count}_y]
    $d_pin disconnect
    if {$d_net ne "NULL"} {
      [$mux findITerm B2] connect $d_net
    }
    [$mux findITerm A1] connect $scan_en_net
    [$mux findITerm B1] connect $scan_en_n
    [$mux findITerm Y] connect $mux_net
    $d_pin connect $mux_net
    incr mux_count
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

dict for {master count} $swapped {
  puts "scan_swap: $count flops now $master"
}
puts "scan_swap: $mux_count asynchronous-clear flops behind a scan mux"
