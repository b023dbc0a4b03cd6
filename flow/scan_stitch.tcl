# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by placement
# ============================================================================

set scan_block [ord::get_db_block]
set ::scan_async_inputs {core_rst_n ahb_hresetn jtag_trst_n}
set scan_balance      8
set scan_en_fanout    24

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_stitch: cell $name is not in the loaded libraries"
  }
  return $master
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc scan_input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Driver of a net as {port NAME}, {inst INST PIN} or {none}
proc scan_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}

# Clock port behind a clock pin, through buffers and clock gates, with /fall
# for a falling-edge register
proc scan_clock_root {net} {
  set start [$net getName]
  if {[info exists ::scan_clock_of($start)]} {
    return $::scan_clock_of($start)
  }
  set inverted 0
  set root ""
  for {set hop 0} {$hop < 256 && $root eq ""} {incr hop} {
    set driver [scan_driver $net]
    switch [lindex $driver 0] {
      port {
        set root [lindex $driver 1]
      }
      inst {
        set inst [lindex $driver 1]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
          set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set net [[$inst findITerm A] getNet]
          set inverted [expr {!$inverted}]
        } else {
          error "scan_stitch: clock net $start is driven by [$inst getName] ($master)"
        }
        if {$net eq "NULL"} {
          error "scan_stitch: clock net $start ends at an unconnected pin of [$inst getName]"
        }
      }
      default {
        error "scan_stitch: clock net $start has no driver"
      }
    }
  }
  if {$inverted} {
    set root $root/fall
  }
  set ::scan_clock_of($start) $root
  return $root
}

proc scan_domain {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  return [scan_clock_root $clock]
}

# Port behind a net through buffers, inverters and a scan mux, if any
proc scan_direct_port {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set driver [scan_driver $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "inst"} {
      return ""
    }
    set inst [lindex $driver 1]
    if {[string match scan_mux_* [$inst getName]]} {
      set net [[$inst findITerm B2] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sources behind a net through combinational logic: clock domains of the
# flops and latches reached, and ~live for anything that is not a constant
proc scan_reach {start} {
  set stack [list $start]
  while {[llength $stack] > 0} {
    set net  [lindex $stack end]
    set name [$net getName]
    if {[info exists ::scan_reach($name)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[info exists ::scan_open($name)]} {
      set tokens {}
      foreach child $::scan_open($name) {
        set child_name [$child getName]
        if {[info exists ::scan_reach($child_name)]} {
          lappend tokens {*}$::scan_reach($child_name)
        }
      }
      set ::scan_reach($name) [lsort -unique $tokens]
      unset ::scan_open($name)
      set stack [lrange $stack 0 end-1]
      continue
    }
    set leaf ""
    set children {}
    set driver [scan_driver $net]
    switch [lindex $driver 0] {
      port {
        set leaf ~live
      }
      inst {
        set inst   [lindex $driver 1]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
          set leaf ~live
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
          set leaf [list [scan_domain $inst] ~live]
        } elseif {[regexp {^TIE} $master_name]} {
          set leaf {}
        } elseif {[string match scan_mux_* [$inst getName]]} {
          set functional [[$inst findITerm B2] getNet]
          if {$functional ne "NULL"} {
            set children [list $functional]
          }
        } else {
          set children [scan_input_nets $inst]
        }
      }
      default {
        set leaf {}
      }
    }
    if {[llength $children] == 0} {
      set ::scan_reach($name) $leaf
      set stack [lrange $stack 0 end-1]
      continue
    }
    set ::scan_open($name) $children
    foreach child $children {
      set child_name [$child getName]
      if {![info exists ::scan_reach($child_name)] && ![info exists ::scan_open($child_name)]} {
        lappend stack $child
      }
    }
  }
  return $::scan_reach([$start getName])
}

# Boustrophedon order along the long side of the core
proc scan_serpentine {items} {
  set core   [[ord::get_db_block] getCoreArea]
  set width  [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set count  [expr {max(1, [llength $items])}]
  set column [expr {max(1.0, 2.0 * sqrt(double($width) * $height / $count))}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    if {$width >= $height} {
      set along [expr {$x - [$core xMin]}]
      set across [expr {$y - [$core yMin]}]
      set span $height
    } else {
      set along [expr {$y - [$core yMin]}]
      set across [expr {$x - [$core xMin]}]
      set span $width
    }
    set band [expr {int(floor($along / $column))}]
    if {$band % 2} {
      set across [expr {$span - $across}]
    }
    lappend keyed [list $band $across $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "scan_stitch: net $name exists already"
  }
  return $net
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Remove the buffers and ties left driving nothing
proc scan_prune {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

if {[$scan_block findInst scan_out_buf_0] ne "NULL"} {
  error "scan_stitch: the block is stitched already"
}

set chain_count 0
while {[$scan_block findBTerm [format {scan_in[%d]} $chain_count]] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch: the block has no scan_in ports"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$scan_block findBTerm [format {scan_out[%d]} $chain]] eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] is missing"
  }
}
set scan_en_net [[$scan_block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

set flops       {}
set unscannable {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^SDFH} $master_name]} {
    set scan_si($name) [$inst findITerm SI]
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    set d_net [[$inst findITerm D] getNet]
    set driver "NULL"
    if {$d_net ne "NULL"} {
      set driver [$d_net getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match scan_mux_* [[$driver getInst] getName]]} {
      lappend unscannable "$name ($master_name)"
      continue
    }
    set scan_si($name) [[$driver getInst] findITerm A2]
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    lappend unscannable "$name ($master_name)"
    continue
  } else {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    error "scan_stitch: $name is not placed"
  }
  set scan_inst($name) $inst
  lappend flops [list {*}[scan_center $inst] $name]
}
if {[llength $unscannable] > 0} {
  error "scan_stitch: [llength $unscannable] flops have no scan input: [lrange $unscannable 0 19]"
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Domains and synchronizer first stages
# ----------------------------------------------------------------------------

# A flop counts as a synchronizer first stage when the logic in front of its
# D reaches a register of another domain, when buffers alone bring an
# asynchronous input to its D, or when it has an asynchronous clear and a
# constant D (a reset release stage). The reset inputs reach nearly every D
# through the scan_mode bypass, so only their direct paths count. Such a flop
# must be followed by a flop of its own domain in the chain, so that it drives
# neither a port nor a lockup latch.
set first_stages 0
foreach item $flops {
  set name [lindex $item 2]
  set inst $scan_inst($name)
  set scan_dom($name) [scan_domain $inst]
  set d_net [[$inst findITerm D] getNet]
  set tokens {}
  if {$d_net ne "NULL"} {
    set tokens [scan_reach $d_net]
  }
  set own [lindex [split $scan_dom($name) /] 0]
  set flagged 0
  foreach token $tokens {
    if {[string index $token 0] ne "~" && [lindex [split $token /] 0] ne $own} {
      set flagged 1
    }
  }
  if {$d_net ne "NULL" && [lsearch -exact $::scan_async_inputs [scan_direct_port $d_net]] >= 0} {
    set flagged 1
  }
  if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]] && [lsearch -exact $tokens ~live] < 0} {
    set flagged 1
  }
  set scan_first($name) $flagged
  incr first_stages $flagged
}

# ----------------------------------------------------------------------------
# Order and split
# ----------------------------------------------------------------------------

set ordered [scan_serpentine $flops]
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0

# Each chain takes the next stretch of the strip, then runs through its
# flops one domain at a time to keep the lockup latches few. Falling-edge
# flops follow the rising-edge flops of their own clock, near the chain's
# start, which gives each side half a period without a latch. Leading the
# chain, they would capture the scan input at the same edge as its budget ends.
set scan_end_domain core_clk
set stretches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend stretches [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# A falling-edge flop whose stretch holds no rising-edge flop of its clock
# trades places with a core_clk flop of the stretch that holds the most of
# them, so that it can follow them.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [lindex $stretches $chain] {
    if {![string match */fall $scan_dom($name)]} {
      continue
    }
    set rising [string range $scan_dom($name) 0 end-5]
    set best -1
    set best_count 0
    for {set other 0} {$other < $chain_count} {incr other} {
      set count 0
      foreach candidate [lindex $stretches $other] {
        if {$scan_dom($candidate) eq $rising} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $other
        set best_count $count
      }
    }
    if {$best < 0} {
      error "scan_stitch: no chain holds a rising-edge flop of $rising"
    }
    if {$best == $chain} {
      continue
    }
    set target [lindex $stretches $best]
    set swap -1
    for {set index 0} {$index < [llength $target]} {incr index} {
      if {$scan_dom([lindex $target $index]) eq $scan_end_domain && !$scan_first([lindex $target $index])} {
        set swap $index
        break
      }
    }
    if {$swap < 0} {
      error "scan_stitch: chain $best has no core_clk flop to trade for $name"
    }
    set source [lindex $stretches $chain]
    set position [lsearch -exact $source $name]
    lset source $position [lindex $target $swap]
    lset target $swap $name
    lset stretches $chain $source
    lset stretches $best $target
  }
}

set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stretch [lindex $stretches $chain]
  set by_domain [dict create]
  foreach name $stretch {
    dict lappend by_domain $scan_dom($name) $name
  }
  set falling [dict filter $by_domain key */fall]
  if {[dict size $falling] > 1} {
    error "scan_stitch: chain $chain holds falling-edge flops of [dict keys $falling]"
  }
  set leading {}
  dict for {domain members} $falling {
    set rising [string range $domain 0 end-5]
    if {![dict exists $by_domain $rising]} {
      error "scan_stitch: chain $chain holds falling-edge flops of $rising and no rising-edge flop of it"
    }
    lappend leading [dict get $by_domain $rising] $members
    set by_domain [dict remove $by_domain $rising $domain]
  }
  # The chain ends on a core_clk flop: scan_out is timed against core_clk
  # outside shift, so a last flop of another clock would make a crossing.
  set trailing {}
  dict for {domain members} $by_domain {
    if {$domain ne $scan_end_domain} {
      lappend trailing $members
    }
  }
  if {[dict exists $by_domain $scan_end_domain]} {
    lappend trailing [dict get $by_domain $scan_end_domain]
  } else {
    error "scan_stitch: chain $chain has no $scan_end_domain flop to end on"
  }
  # A falling-edge flop must not end the chain either: its scan output would
  # leave at the edge where the output budget ends.
  if {[llength $leading] > 0 && [llength $trailing] == 0} {
    set rising_flops [lindex $leading 0]
    if {[llength $rising_flops] < 2} {
      error "scan_stitch: chain $chain has too few rising-edge flops around its falling-edge flops"
    }
    set trailing [list [lrange $rising_flops end end]]
    set leading [lreplace $leading 0 0 [lrange $rising_flops 0 end-1]]
  }
  lappend segments [concat $leading $trailing]
}

# Segment ends: move the last plain flop of a segment to its end, and move a
# segment of first stages alone into another chain's segment of its domain.
set homeless {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set kept {}
  foreach segment [lindex $segments $chain] {
    if {$scan_first([lindex $segment end])} {
      set plain -1
      for {set index [expr {[llength $segment] - 2}]} {$index >= 0} {incr index -1} {
        if {!$scan_first([lindex $segment $index])} {
          set plain $index
          break
        }
      }
      if {$plain < 0} {
        lappend homeless [list $chain $segment]
        continue
      }
      set mover [lindex $segment $plain]
      set segment [lreplace $segment $plain $plain]
      lappend segment $mover
    }
    lappend kept $segment
  }
  lset segments $chain $kept
}

proc scan_chain_length {segments} {
  set length 0
  foreach segment $segments {
    incr length [llength $segment]
  }
  return $length
}

foreach entry $homeless {
  lassign $entry source movers
  set domain $scan_dom([lindex $movers 0])
  set lengths {}
  foreach chain_segments $segments {
    lappend lengths [scan_chain_length $chain_segments]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set target -1
  set fallback -1
  for {set distance 0} {$distance < $chain_count && $target < 0} {incr distance} {
    foreach chain [lsort -unique [list [expr {$source - $distance}] [expr {$source + $distance}]]] {
      if {$chain < 0 || $chain >= $chain_count || $target >= 0} {
        continue
      }
      foreach segment [lindex $segments $chain] {
        if {$scan_dom([lindex $segment 0]) eq $domain} {
          if {$fallback < 0 || [lindex $lengths $chain] < [lindex $lengths $fallback]} {
            set fallback $chain
          }
          if {[lindex $lengths $chain] + [llength $movers] - $shortest <= $scan_balance} {
            set target $chain
          }
        }
      }
    }
  }
  if {$target < 0} {
    set target $fallback
  }
  if {$target < 0} {
    error "scan_stitch: no chain has a $domain flop to follow [lindex $movers 0]"
  }
  set chain_segments [lindex $segments $target]
  for {set index 0} {$index < [llength $chain_segments]} {incr index} {
    set segment [lindex $chain_segments $index]
    if {$scan_dom([lindex $segment 0]) eq $domain} {
      lset chain_segments $index [linsert $segment end-1 {*}$movers]
      break
    }
  }
  lset segments $target $chain_segments
}

# Rebalance: moved runs of first stages can leave one chain long. Plain
# core_clk flops move one at a time from the longest chain to the shortest,
# each into the middle of the core_clk run, until the chains are balanced.
proc scan_core_run {chain_segments} {
  global scan_dom scan_end_domain
  for {set index 0} {$index < [llength $chain_segments]} {incr index} {
    if {$scan_dom([lindex [lindex $chain_segments $index] 0]) eq $scan_end_domain} {
      return $index
    }
  }
  return -1
}

while 1 {
  set lengths {}
  foreach chain_segments $segments {
    lappend lengths [scan_chain_length $chain_segments]
  }
  set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= $scan_balance} {
    break
  }
  set from_segments [lindex $segments $longest]
  set to_segments [lindex $segments $shortest]
  set from_run [scan_core_run $from_segments]
  set to_run [scan_core_run $to_segments]
  if {$from_run < 0 || $to_run < 0} {
    error "scan_stitch: chains $longest and $shortest have no core_clk run to balance with"
  }
  set run [lindex $from_segments $from_run]
  set pick -1
  for {set index 0} {$index < [llength $run] - 1} {incr index} {
    if {!$scan_first([lindex $run $index])} {
      set pick $index
      break
    }
  }
  if {$pick < 0} {
    error "scan_stitch: chain $longest has no plain core_clk flop to move"
  }
  set mover [lindex $run $pick]
  lset from_segments $from_run [lreplace $run $pick $pick]
  set target_run [lindex $to_segments $to_run]
  set middle [expr {[llength $target_run] / 2}]
  lset to_segments $to_run [linsert $target_run $middle $mover]
  lset segments $longest $from_segments
  lset segments $shortest $to_segments
}

set lengths {}
foreach chain_segments $segments {
  lappend lengths [scan_chain_length $chain_segments]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $scan_balance} {
  error "scan_stitch: chain lengths differ by $spread ($lengths)"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$scan_block findBTerm [format {scan_in[%d]} $chain]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net [$port getName]]
    $port connect $net
  }
  set previous ""
  set position 0
  foreach segment [lindex $segments $chain] {
    foreach name $segment {
      set inst $scan_inst($name)
      if {$previous ne "" && $scan_dom($previous) ne $scan_dom($name)
          && !([string match */fall $scan_dom($previous)] && ![string match */fall $scan_dom($name)])
          && "$scan_dom($previous)/fall" ne $scan_dom($name)} {
        # Lockup latch on the launching flop's clock: it holds the bit for
        # half a period, so the next domain may clock a little later.
        set source $scan_inst($previous)
        set vt [lindex [split [[$source getMaster] getName] _] end]
        set latch_name scan_lockup_${chain}_$position
        set latch [odb::dbInst_create $scan_block [scan_master DLLx1_ASAP7_75t_$vt] $latch_name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        set net [scan_new_net ${latch_name}_q]
        [$latch findITerm Q] connect $net
        lassign [scan_center $source] x0 y0
        lassign [scan_center $inst] x1 y1
        scan_place $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        incr latch_count
      }
      scan_connect $scan_si($name) $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [scan_new_net scan_q_${chain}_$position]
        $qn connect $net
      }
      set previous $name
      incr position
    }
  }

  # The RTL ties scan_out low: replace the tie with the chain's last flop.
  set port [$scan_block findBTerm [format {scan_out[%d]} $chain]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[$old getName] eq [$port getName]} {
      $old rename "[$port getName]_tie"
    }
    scan_prune $old
  }
  set out_net [scan_new_net [$port getName]]
  $port connect $out_net
  set vt [lindex [split [[$scan_inst($previous) getMaster] getName] _] end]
  set buffer [odb::dbInst_create $scan_block [scan_master BUFx2_ASAP7_75t_$vt] scan_out_buf_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  scan_place $buffer {*}[scan_center $scan_inst($previous)]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set vt [lindex [split [[$scan_inst([lindex $flops 0 2]) getMaster] getName] _] end]
set buffer_master [scan_master BUFx4_ASAP7_75t_$vt]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_en_fanout} {
  set items {}
  foreach iterm $sinks {
    lappend items [list {*}[scan_center [$iterm getInst]] $iterm]
  }
  set ordered_sinks [scan_serpentine $items]
  set next {}
  for {set first 0} {$first < [llength $ordered_sinks]} {incr first $scan_en_fanout} {
    set group [lrange $ordered_sinks $first [expr {$first + $scan_en_fanout - 1}]]
    set name scan_en_buf_${level}_[llength $next]
    set buffer [odb::dbInst_create $scan_block $buffer_master $name]
    set net [scan_new_net ${name}_y]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [scan_center [$iterm getInst]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      scan_connect $iterm $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en_net
    scan_place $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    lappend next [$buffer findITerm A]
    incr buffer_count
  }
  set sinks $next
  incr level
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "scan_stitch: $flop_count flops on $chain_count chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan_stitch: $latch_count lockup latches, $first_stages synchronizer first stages kept off chain ends"
if {$buffer_count > 0} {
  puts "scan_stitch: scan_en tree of $buffer_count buffers in $level levels"
} else {
  puts "scan_stitch: scan_en drives [llength $sinks] loads, no tree added"
}
