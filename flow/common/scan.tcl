# Scan replacement and stitching

# Scan twins of the plain flops; QN is kept, so the chains invert at every flop.
set scan_masters {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set lockup_master DLLx1_ASAP7_75t_R

# First stage of a two-flop synchronizer (vrc_sync's register meta)
set first_stage_pattern {(^|[./])meta(\$|\[|$)}

# Clock ports whose registers stay out of the chains
set unscanned_clocks {tck}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Follow a clock net back through buffers, inverters and clock gates to a port or to the
# first other cell (the test clock mux). Gated branches therefore share their root's domain.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set start $net
  set inverted 0
  set root none
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set root $driver
      break
    }
    if {$kind eq "none"} {
      set root "undriven:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [iterm_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [iterm_net $inst A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master]} {
      set net [iterm_net $inst CLK]
    } else {
      set root [$inst getName]
      break
    }
  }
  set domain [expr {$inverted ? "$root (inverted)" : $root}]
  set clock_roots($start) $domain
  return $domain
}

# Plain flops that become scan flops
proc scan_candidates {} {
  global scan_masters unscanned_clocks
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master]} {
      continue
    }
    regsub { \(inverted\)$} [clock_root [iterm_net $inst CLK]] {} root
    if {[lsearch -exact $unscanned_clocks $root] >= 0} {
      continue
    }
    lappend candidates $inst
  }
  return $candidates
}

proc scan_area_increase {} {
  global scan_masters
  set db [ord::get_db]
  set increase 0.0
  foreach inst [scan_candidates] {
    set old [$inst getMaster]
    set new [$db findMaster [dict get $scan_masters [$old getName]]]
    set increase [expr {$increase + ([$new getWidth] - [$old getWidth]) * [$old getHeight] / 1.0e6}]
  }
  return $increase
}

# The net of a port, made if the port has none, and split off where ports share one
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name ${name}_port
    }
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
  }
  return $net
}

# Remove a cell whose output no longer drives anything, and the ties behind it
proc remove_dead_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lassign [net_driver $net] kind driver
      if {$kind eq "pin"} {
        remove_dead_cell [$driver getInst]
      }
    }
  }
}

# Cut a port net, or a block pin's net, loose from its present driver
proc release_net {net} {
  lassign [net_driver $net] kind driver
  if {$kind eq "pin"} {
    set inst [$driver getInst]
    $driver disconnect
    remove_dead_cell $inst
  }
}

# Swap every candidate flop for its scan twin, with SE on scan_en and SI open until stitching
proc swap_scan_flops {scan_en} {
  global scan_masters
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $scan_en]
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set new_master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    incr count
  }
  return $count
}

# Put clock gates whose test enable was tied off onto scan_en
proc connect_gate_enables {scan_en} {
  set enable [port_net $scan_en]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq $enable} {
      continue
    }
    set tied 1
    if {$net ne "NULL"} {
      lassign [net_driver $net] kind driver
      if {$kind eq "port" || ($kind eq "pin" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]])} {
        set tied 0
      }
    }
    if {$tied} {
      if {$net ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $enable
      incr count
    }
  }
  return $count
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into groups of equal count by recursive cuts across the longer side
proc split_by_location {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $count))}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Order a group by nearest neighbour, from the flop nearest to a start point
proc order_by_distance {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend ordered $item
    set items [lreplace $items $best $best]
    lassign $item inst x y
  }
  return $ordered
}

proc new_lockup {name clock_net data_net near {out {}}} {
  global lockup_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  if {$out eq ""} {
    set out [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $out
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

proc new_buffer {name in out near} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $in
  [$buffer findITerm Y] connect $out
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch the scan flops into chains by location. Chains run from in_ports to out_ports,
# domains stay together inside a chain with a lockup latch where they change, and
# end_lockup adds one before the out port (a partition's boundary).
proc stitch_chains {prefix in_ports out_ports end_lockup report} {
  global first_stage_pattern
  set block [ord::get_db_block]
  set count [llength $in_ports]

  # Collect the scan flops with their places and domains
  set items {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend items [list $inst $x $y [clock_root [iterm_net $inst CLK]]]
    }
  }
  if {[llength $items] == 0} {
    error "no scan flops to stitch"
  }
  set groups [split_by_location $items $count]

  # Pair groups with ports in the order in which both lie along the edge
  set ports {}
  foreach in_port $in_ports out_port $out_ports {
    set pin [lindex [[$block findBTerm $in_port] getBPins] 0]
    set box [$pin getBBox]
    lappend ports [list $in_port $out_port [$box xMin] [$box yMin]]
  }
  set ports [lsort -integer -index 2 $ports]
  set centred {}
  foreach group $groups {
    set sum 0
    foreach item $group {
      incr sum [lindex $item 1]
    }
    lappend centred [list [expr {$sum / [llength $group]}] $group]
  }
  set centred [lsort -integer -index 0 $centred]

  set file [open $report w]
  puts $file [format "%-6s %-14s %-14s %6s %8s %10s  %-40s %s" chain in out flops lockups wire_um last_flop domains]
  set total_lockups 0
  set lengths {}
  set chain 0
  foreach port $ports entry $centred {
    lassign $port in_port out_port px py
    set group [lindex $entry 1]

    # Keep each domain together, the largest first
    set domains [dict create]
    foreach item $group {
      dict lappend domains [lindex $item 3] $item
    }
    set sizes {}
    dict for {domain members} $domains {
      lappend sizes [list $domain [llength $members]]
    }
    set order {}
    foreach domain [lsearch -all -inline -index 0 -subindices [lsort -integer -decreasing -index 1 $sizes] *] {
      set x $px
      set y $py
      if {[llength $order]} {
        lassign [lrange [lindex $order end] 1 2] x y
      }
      set order [concat $order [order_by_distance [dict get $domains $domain] $x $y]]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![regexp $first_stage_pattern [[lindex $order $index 0] getName]]} {
        break
      }
    }
    if {$index != $last} {
      set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
    }

    # Connect the chain
    set net [port_net $in_port]
    set previous {}
    set lockups 0
    set wire 0
    set x $px
    set y $py
    foreach item $order {
      lassign $item inst ix iy domain
      if {$previous ne "" && [lindex $previous 3] ne $domain} {
        set net [new_lockup ${prefix}_lockup_${chain}_$lockups [iterm_net [lindex $previous 0] CLK] $net [lindex $previous 0]]
        incr lockups
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [iterm_net $inst QN]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_chain_${chain}_[llength $lengths]]
        [$inst findITerm QN] connect $net
      }
      set wire [expr {$wire + abs($ix - $x) + abs($iy - $y)}]
      set x $ix
      set y $iy
      set previous $item
    }
    set out_net [port_net $out_port]
    release_net $out_net
    set last_flop [lindex $previous 0]
    if {$end_lockup} {
      new_lockup ${prefix}_lockup_${chain}_$lockups [iterm_net $last_flop CLK] $net $last_flop $out_net
      incr lockups
    } else {
      new_buffer ${prefix}_scan_out_$chain $net $out_net $last_flop
    }
    set wire [expr {$wire + abs($px - $x) + abs($py - $y)}]

    set names {}
    foreach domain [dict keys $domains] {
      lappend names "$domain:[llength [dict get $domains $domain]]"
    }
    puts $file [format "%-6d %-14s %-14s %6d %8d %10.1f  %-40s %s" $chain $in_port $out_port [llength $order] \
      $lockups [expr {$wire / 1000.0}] [$last_flop getName] [join $names " "]]
    lappend lengths [llength $order]
    incr total_lockups $lockups
    incr chain
  }
  set lengths [lsort -integer $lengths]
  set shortest [lindex $lengths 0]
  set longest [lindex $lengths end]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  puts $file [format "chains %d  flops %d  shortest %d  longest %d  spread %.2f%%  lockups %d" \
    $count [llength $items] $shortest $longest $spread $total_lockups]
  if {$longest > 400} {
    set needed [expr {([llength $items] + 399) / 400}]
    puts $file "over 400 flops a chain: $needed chains would be needed"
    puts "stitch: the longest chain holds $longest flops, over 400; [llength $items] flops need $needed chains"
  }
  close $file
  return [list $count [llength $items] $shortest $longest $total_lockups]
}

# Take each partition chain straight from its top scan_in port to its top scan_out port.
# Partition p's chain j uses port bit first + p * chains + j.
proc pass_partition_chains {partitions first report} {
  set block [ord::get_db_block]
  set file [open $report w]
  puts $file [format "%-14s %-14s %-10s %s" in out partition chain]
  set bit $first
  foreach name $partitions {
    set inst [$block findInst $name]
    set chains 0
    while {[$inst findITerm "scan_in\[$chains\]"] ne "NULL"} {
      incr chains
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set in_pin [$inst findITerm "scan_in\[$chain\]"]
      set out_pin [$inst findITerm "scan_out\[$chain\]"]
      set in_net [port_net "scan_in\[$bit\]"]
      set out_net [port_net "scan_out\[$bit\]"]
      if {[$in_pin getNet] ne $in_net} {
        if {[$in_pin getNet] ne "NULL"} {
          $in_pin disconnect
        }
        $in_pin connect $in_net
      }
      if {[$out_pin getNet] ne $out_net} {
        release_net $out_net
        if {[$out_pin getNet] ne "NULL"} {
          set old [$out_pin getNet]
          $out_pin disconnect
          if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
          }
        }
        $out_pin connect $out_net
      }
      puts $file [format "%-14s %-14s %-10s %d" "scan_in\[$bit\]" "scan_out\[$bit\]" $name $chain]
      incr bit
    }
  }
  close $file
  return [expr {$bit - $first}]
}
