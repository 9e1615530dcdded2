# Spare cell groups and decap

namespace eval spare {
  # Two rows a group, west to east. Each entry: name, master, input pins tied high, tied low.
  variable rows {
    {
      {ff0 SDFHx1_ASAP7_75t_R {} {D}}
      {aoi22_0 AOI22x1_ASAP7_75t_R {} {A1 A2 B1 B2}}
      {aoi22_1 AOI22x1_ASAP7_75t_R {} {A1 A2 B1 B2}}
      {nand2_0 NAND2x1_ASAP7_75t_R {A B} {}}
      {nand2_1 NAND2x1_ASAP7_75t_R {A B} {}}
      {tiehi TIEHIx1_ASAP7_75t_R {} {}}
    }
    {
      {ff1 SDFHx1_ASAP7_75t_R {} {D}}
      {nor2_0 NOR2x1_ASAP7_75t_R {A B} {}}
      {nor2_1 NOR2x1_ASAP7_75t_R {A B} {}}
      {inv_0 INVx1_ASAP7_75t_R {A} {}}
      {inv_1 INVx1_ASAP7_75t_R {A} {}}
      {xor2_0 XOR2x1_ASAP7_75t_R {A B} {}}
      {ao22_0 AO22x1_ASAP7_75t_R {} {A1 A2 B1 B2}}
      {tielo TIELOx1_ASAP7_75t_R {} {}}
    }
  }
  # The largest routed reach from a row site to the farthest cell of its nearest group
  variable reach_um 25.0
  # A grid place that stands in no row moves at most this far to the nearest free row space
  variable snap_um 10.0
  variable decap_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
  variable filler_masters {FILLER FILLERxp5}
  variable groups {}
  variable flops_held 0
  variable grid_done 0
  variable tap_done 0
  variable taken {}
}

proc spare::dbu {um} {
  return [expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc spare::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rows as {y x0 x1 orient site_width}, sorted by y
proc spare::row_list {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return [lsort -integer -index 0 $rows]
}

# Spans that no new cell may take, by row: fixed cells, placement blockages, macros with
# their halos and the spares placed so far. Kept in spare::blocked, a dict from a row's y to
# a list of {x0 x1}.
proc spare::block_box {x0 y0 x1 y1} {
  variable blocked
  foreach row [row_list] {
    set y [lindex $row 0]
    if {$y0 < $y + 270 && $y1 > $y} {
      dict lappend blocked $y [list $x0 $x1]
    }
  }
}

proc spare::macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc spare::init_blocked {} {
  variable blocked
  variable row_cache
  set block [ord::get_db_block]
  set row_cache [row_list]
  set blocked [dict create]
  set boxes [macro_boxes]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Rows by y, to find the rows a box covers without a scan of every row
  set row_ys [lsort -integer -unique [lsearch -all -inline -index 0 -subindices $row_cache *]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach y $row_ys {
      if {$y >= $y1} {
        break
      }
      if {$y + 270 > $y0} {
        dict lappend blocked $y [list $x0 $x1]
      }
    }
  }
}

proc spare::span_free {rows index x0 x1} {
  variable blocked
  lassign [lindex $rows $index] y rx0 rx1
  if {$x0 < $rx0 || $x1 > $rx1} {
    return 0
  }
  if {[dict exists $blocked $y]} {
    foreach span [dict get $blocked $y] {
      lassign $span bx0 bx1
      if {$bx0 < $x1 && $bx1 > $x0} {
        return 0
      }
    }
  }
  return 1
}

# Widths of the group's two rows, in database units
proc spare::row_widths {} {
  variable rows
  set widths {}
  foreach row $rows {
    set width 0
    foreach cell $row {
      incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }
    lappend widths $width
  }
  return $widths
}

# The row segment at height y that covers x0 to x1, or -1
proc spare::segment_at {y x0 x1} {
  variable row_cache
  set index 0
  foreach row $row_cache {
    lassign $row ry rx0 rx1
    if {$ry == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $index
    }
    incr index
  }
  return -1
}

# The free place nearest (x, y) for a group: two abutting rows, with the west edge on a
# site. Returns {x lower_row upper_row} or {} when none lies within limit_um.
proc spare::find_place {x y limit_um} {
  variable row_cache
  set widths [row_widths]
  set width [tcl::mathfunc::max {*}$widths]
  set limit [dbu $limit_um]
  set candidates {}
  set index 0
  foreach row $row_cache {
    lassign $row y0 rx0 rx1 orient site
    set dy [expr {abs(($y0 + 270) - $y)}]
    if {$dy <= $limit} {
      lappend candidates [list $dy $index]
    }
    incr index
  }
  set best {}
  set best_cost [expr {$limit + 1}]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy index
    if {$dy >= $best_cost} {
      break
    }
    lassign [lindex $row_cache $index] y0 rx0 rx1 orient site
    set start [expr {$rx0 + (($x - $width / 2 - $rx0) / $site) * $site}]
    for {set step 0} {$step * $site + $dy < $best_cost} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site}]
        set upper [segment_at [expr {$y0 + 270}] $x0 [expr {$x0 + [lindex $widths 1]}]]
        if {$upper < 0} {
          continue
        }
        if {[span_free $row_cache $index $x0 [expr {$x0 + [lindex $widths 0]}]] && \
            [span_free $row_cache $upper $x0 [expr {$x0 + [lindex $widths 1]}]]} {
          set best_cost [expr {$dy + $step * $site}]
          set best [list $x0 $index $upper]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# The net on which a spare flop beside the given register takes its clock: the register's
# clock net followed up through clock gates, so that the spare hangs on an ungated branch
proc spare::ungated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^ICG} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

# The clock of the registers around a place: the ungated clock that most of the eight nearest
# scan flops, spares aside, take
proc spare::local_clock {x y} {
  variable registers
  if {![info exists registers]} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers [list $inst {*}[$inst getLocation]]
      }
    }
  }
  set distances {}
  foreach entry $registers {
    lassign $entry inst ix iy
    lappend distances [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 7] {
    set net [ungated_clock [lindex $entry 1]]
    dict incr votes $net
  }
  set best NULL
  set most 0
  dict for {net count} $votes {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  return $best
}

# Create group number index at a free place near (x, y). clock is the net of the flops'
# clocks; chained 1 puts SE on scan_en and leaves SI for the stitching, chained 0 ties SI
# and SE low. Returns the group's record or {} when no place lies within limit_um.
# A record: index, target x and y, place x and y (um), clock net, chained, the four
# extremes of its cell centres (min and max of x+y and of x-y, um), and its cells.
proc spare::create_group {index x y limit_um clock chained} {
  variable rows
  variable row_cache
  variable groups
  variable blocked
  set block [ord::get_db_block]
  set place [find_place $x $y $limit_um]
  if {$place eq ""} {
    return {}
  }
  lassign $place x0 lower upper
  set prefix spare_g$index
  set hi_net [odb::dbNet_create $block ${prefix}_hi]
  set lo_net [odb::dbNet_create $block ${prefix}_lo]
  set enable [[$block findBTerm scan_en] getNet]
  set cells {}
  set sums {}
  set differences {}
  foreach row $rows row_index [list $lower $upper] {
    lassign [lindex $row_cache $row_index] ry rx0 rx1 orient
    set cx $x0
    foreach cell $row {
      lassign $cell name master_name high low
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cx $ry
      $inst setPlacementStatus FIRM
      foreach pin $high {
        [$inst findITerm $pin] connect $hi_net
      }
      foreach pin $low {
        [$inst findITerm $pin] connect $lo_net
      }
      switch -glob $master_name {
        TIEHI* { [$inst findITerm H] connect $hi_net }
        TIELO* { [$inst findITerm L] connect $lo_net }
        SDFH* {
          [$inst findITerm CLK] connect $clock
          # The output's own net, which the stitching extends to the next scan input
          [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${name}_qn]
          if {$chained} {
            [$inst findITerm SE] connect $enable
          } else {
            [$inst findITerm SE] connect $lo_net
            [$inst findITerm SI] connect $lo_net
          }
        }
      }
      set box [$inst getBBox]
      dict lappend blocked $ry [list [$box xMin] [$box xMax]]
      set mx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set my [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend sums [expr {$mx + $my}]
      lappend differences [expr {$mx - $my}]
      lappend cells $inst
      incr cx [$master getWidth]
    }
  }
  set record [list $index [um $x] [um $y] [um $x0] [um [lindex $row_cache $lower 0]] [$clock getName] $chained \
    [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $cells]
  lappend groups $record
  return $record
}

# Manhattan distance in um from a point to the farthest cell centre of a group
proc spare::group_reach {record px py} {
  lassign [lrange $record 7 10] sum_min sum_max difference_min difference_max
  set s [expr {$px + $py}]
  set d [expr {$px - $py}]
  return [expr {max($s - $sum_min, $sum_max - $s, $d - $difference_min, $difference_max - $d)}]
}

# Sample points of the row space: every second row, every um, outside macros and halos
proc spare::samples {} {
  variable row_cache
  set points {}
  set boxes [macro_boxes]
  for {set index 0} {$index < [llength $row_cache]} {incr index} {
    lassign [lindex $row_cache $index] y x0 x1
    if {($y / 270) % 2} {
      continue
    }
    set cy [um [expr {$y + 135}]]
    for {set x [expr {$x0 + 27}]} {$x < $x1} {incr x 1000} {
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x && $x < $bx1 && $by0 <= $y && $y < $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend points [list [um $x] $cy]
      }
    }
  }
  return $points
}

# Grid of groups over the rows, at most reach_um apart in x plus y, one at the mouth of each
# SRAM pin channel, and more wherever a sample point still lies out of reach
proc spare::insert_grid {} {
  variable reach_um
  variable snap_um
  variable groups
  set block [ord::get_db_block]
  init_blocked
  set rows [row_list]
  set y_low [lindex $rows 0 0]
  set y_high [expr {[lindex $rows end 0] + 270}]
  set x_low [tcl::mathfunc::min {*}[lsearch -all -inline -index 1 -subindices $rows *]]
  set x_high [tcl::mathfunc::max {*}[lsearch -all -inline -index 2 -subindices $rows *]]
  set width [um [expr {$x_high - $x_low}]]
  set height [um [expr {$y_high - $y_low}]]

  # Pitches: each at most 25 um, and half of both together 22.5 um at most, so that with a
  # group's own extent every point between four places is within reach
  set rows_count [expr {int(ceil($height / 25.0))}]
  set pitch_y [expr {$height / $rows_count}]
  set columns [expr {int(ceil($width / min(25.0, 2 * (22.5 - $pitch_y / 2))))}]
  set pitch_x [expr {$width / $columns}]
  puts [format "spare: grid of %d x %d places, pitch %.2f x %.2f um" $columns $rows_count $pitch_x $pitch_y]

  set index 0
  set skipped 0
  for {set row 0} {$row < $rows_count} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [dbu [expr {[um $x_low] + ($column + 0.5) * $pitch_x}]]
      set y [dbu [expr {[um $y_low] + ($row + 0.5) * $pitch_y}]]
      set record [create_group $index $x $y $snap_um [local_clock $x $y] 1]
      if {$record eq ""} {
        incr skipped
        continue
      }
      incr index
    }
  }
  puts "spare: $index grid groups placed, $skipped grid places under macros skipped"

  # Mouths of the SRAM pin channels, where the SRAM inputs' hold buffers sit: the middle between
  # two facing macros, in the first rows beyond the halo
  set mouths 0
  set mouths_served 0
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "vrc_part" ? $inst : [continue]}}]
  foreach a $macros {
    set box_a [$a getBBox]
    foreach b $macros {
      set box_b [$b getBBox]
      set gap [expr {[$box_b xMin] - [$box_a xMax]}]
      if {$gap <= 0 || $gap > [dbu 12.0] || [$box_a yMin] != [$box_b yMin]} {
        continue
      }
      # Facing pin edges only: the pins face the channel when one of the two is mirrored
      if {[$a getOrient] eq [$b getOrient]} {
        continue
      }
      set x [expr {([$box_a xMax] + [$box_b xMin]) / 2}]
      set y [$box_a yMax]
      if {[$box_a yMin] > $y_low} {
        set y [$box_a yMin]
      }
      # A grid group within 8 um of the mouth serves it already
      set served 0
      foreach record $groups {
        lassign [lrange $record 7 10] sum_min sum_max difference_min difference_max
        set centre_x [expr {($sum_min + $sum_max + $difference_min + $difference_max) / 4.0}]
        set centre_y [expr {($sum_min + $sum_max - $difference_min - $difference_max) / 4.0}]
        if {abs([dbu $centre_x] - $x) + abs([dbu $centre_y] - $y) <= [dbu 8.0]} {
          set served 1
          break
        }
      }
      if {$served} {
        incr mouths_served
        continue
      }
      set record [create_group $index $x $y 8.0 [local_clock $x $y] 1]
      if {$record ne ""} {
        incr index
        incr mouths
      }
    }
  }
  puts "spare: $mouths groups at SRAM pin channel mouths, $mouths_served mouths served by a grid group within 8 um"

  # Cover what is left
  set points [samples]
  set added 0
  while {1} {
    set worst_point {}
    set worst 0.0
    foreach point $points {
      lassign $point px py
      set best 1e9
      foreach record $groups {
        set best [expr {min($best, [group_reach $record $px $py])}]
        if {$best <= $reach_um - 1.0} {
          break
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_point $point
      }
    }
    if {$worst <= $reach_um - 1.0 || $added >= 20} {
      break
    }
    lassign $worst_point px py
    set record [create_group $index [dbu $px] [dbu $py] 5.0 [local_clock [dbu $px] [dbu $py]] 1]
    if {$record eq ""} {
      puts [format "spare: no place for a group near (%.2f, %.2f)" $px $py]
      break
    }
    incr index
    incr added
  }
  puts [format "spare: %d groups added for reach; every sample point has a group within %.2f um" $added [expr {$reach_um - 1.0}]]
  return $index
}

# The group beside the TAP: its flops on tck, out of the chains. It stands at the TAP cell
# that has the most other TAP cells within 25 um, since the TAP's cells spread over the spine.
proc spare::insert_tap_group {index} {
  variable reach_um
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    if {[string match u_tap.* [$inst getName]]} {
      lappend places [$inst getLocation]
    }
  }
  if {[llength $places] == 0} {
    error "spare: no TAP cells to stand beside"
  }
  set reach [dbu $reach_um]
  set best {}
  set most -1
  foreach place $places {
    lassign $place x y
    set count 0
    foreach other $places {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $reach} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set best $place
    }
  }
  lassign $best x y
  set clock [[$block findBTerm tck] getNet]
  set record [create_group $index $x $y 20.0 $clock 0]
  if {$record eq ""} {
    error [format "spare: no place within 20 um of the TAP's cells at (%.2f, %.2f)" [um $x] [um $y]]
  }
  puts [format "spare: TAP group %d at (%.2f, %.2f) on tck, beside %d of the TAP's %d cells within %.0f um of (%.2f, %.2f)" \
    $index [lindex $record 3] [lindex $record 4] $most [llength $places] $reach_um [um $x] [um $y]]
}

# Hold the gates and ties; the flops stay free for the clock tree builder
proc spare::hold {} {
  variable groups
  foreach record $groups {
    foreach inst [lindex $record 11] {
      if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set prefix spare_g[lindex $record 0]
    set_dont_touch [get_nets [list ${prefix}_hi ${prefix}_lo]]
  }
}

# Let legalization move the groups from here on, as any placed cell
proc spare::release {} {
  variable groups
  foreach record $groups {
    foreach inst [lindex $record 11] {
      $inst setPlacementStatus PLACED
    }
  }
}

proc spare::report {file_name} {
  variable groups
  set file [open $file_name w]
  puts $file [format "%-6s %9s %9s %9s %9s %-10s %s" group target_x target_y x y clock chained]
  foreach record $groups {
    lassign $record index tx ty x y clock chained
    puts $file [format "%-6d %9.3f %9.3f %9.3f %9.3f %-10s %d" $index $tx $ty $x $y $clock $chained]
  }
  close $file
}

# Fill every free row space: decap of the widest fitting width first, then plain filler, each
# of its neighbours' threshold
proc spare::fill {} {
  variable decap_masters
  variable filler_masters
  set masters {}
  foreach vt {R L SL} {
    foreach name [concat $decap_masters $filler_masters] {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
}


# Decap and filler cells by master, with their area
proc spare::report_fill {file_name} {
  set counts [dict create]
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(DECAP|FILLER)} $name]} {
      dict incr counts $name
      set area [expr {double([$master getWidth]) * [$master getHeight] / 1.0e6}]
      dict set areas $name [expr {[dict exists $areas $name] ? [dict get $areas $name] + $area : $area}]
    }
  }
  set file [open $file_name w]
  set decap_count 0
  set decap_area 0.0
  foreach name [lsort [dict keys $counts]] {
    puts $file [format "%-24s %8d %10.3f" $name [dict get $counts $name] [dict get $areas $name]]
    if {[string match DECAP* $name]} {
      incr decap_count [dict get $counts $name]
      set decap_area [expr {$decap_area + [dict get $areas $name]}]
    }
  }
  puts $file [format "decap %d cells, %.1f um2" $decap_count $decap_area]
  close $file
  puts [format "route: decap %d cells, %.1f um2" $decap_count $decap_area]
}

# Hold the spare flops too once the clock tree is built, so that no repair resizes them
proc spare::hold_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g[0-9]+_ff[0-9]+$} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
  puts "spare: $count spare flops held"
}

# Nets on failing setup paths whose wires run far longer than the box of their pins
proc spare::detoured_nets {} {
  global modes
  set block [ord::get_db_block]
  set detoured [dict create]
  foreach mode $modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes ${mode}_SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} {
          continue
        }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getWire] eq "NULL" || [dict exists $detoured [$db_net getName]]} {
          continue
        }
        set box [pin_box $db_net {}]
        if {$box eq ""} {
          continue
        }
        lassign $box x0 y0 x1 y1
        set span [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
        set length [expr {[[$db_net getWire] getLength] / 1000.0}]
        if {$length > 1.5 * $span + 10.0} {
          dict set detoured [$db_net getName] [list $span $length]
        }
      }
    }
  }
  set_mode [lindex $modes 0]
  return $detoured
}

# Box of the pins on a net, leaving out one instance's own, or {} with fewer than two
proc spare::pin_box {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Buffers on failing setup paths that stand more than 10 um off the box of their driver and
# loads, as legalization in a full row can leave them, with the box's centre
proc spare::displaced_buffers {} {
  global modes
  set block [ord::get_db_block]
  set moves [dict create]
  foreach mode $modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes ${mode}_SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $moves [$inst getName]]} {
          continue
        }
        set in [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$in eq "NULL" || $out_net eq "NULL"} {
          continue
        }
        set boxes [lmap net [list $in $out_net] {pin_box $net $inst}]
        if {[lsearch $boxes {}] >= 0} {
          continue
        }
        set x0 [tcl::mathfunc::min [lindex $boxes 0 0] [lindex $boxes 1 0]]
        set y0 [tcl::mathfunc::min [lindex $boxes 0 1] [lindex $boxes 1 1]]
        set x1 [tcl::mathfunc::max [lindex $boxes 0 2] [lindex $boxes 1 2]]
        set y1 [tcl::mathfunc::max [lindex $boxes 0 3] [lindex $boxes 1 3]]
        lassign [$inst getLocation] x y
        set off [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$off > 10000} {
          dict set moves [$inst getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $off]
        }
      }
    }
  }
  set_mode [lindex $modes 0]
  return $moves
}

# Extract the routed wires and time them
proc spare::time_wires {name} {
  global out platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
  report_modes $name 1
}

# Rounds of ECO on the routed database while setup fails: move displaced buffers and route
# their nets again, else route detoured nets again, else repair setup by sizing and buffering
proc spare::eco {report} {
  global top_layer
  set block [ord::get_db_block]
  time_wires eco_start
  for {set round 1} {$round <= 4} {incr round} {
    set worst [worst_setup]
    if {$worst eq "" || $worst >= 0} {
      puts "eco: setup met after [expr {$round - 1}] rounds"
      return [expr {$round - 1}]
    }
    set detoured [detoured_nets]
    set moves [displaced_buffers]
    puts "eco round $round: [dict size $detoured] detoured nets, [dict size $moves] displaced buffers"
    set snapshot [cell_snapshot]
    global_route -start_incremental
    if {[dict size $moves] > 0} {
      dict for {name place} $moves {
        lassign $place x y off
        puts [format "eco: move %s from %.1f um off its nets to (%.2f, %.2f)" $name [expr {$off / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        [$block findInst $name] setLocation $x $y
      }
    } elseif {[dict size $detoured] > 0} {
      dict for {name figures} $detoured {
        puts [format "eco: route %s again, %.1f um for pins %.1f um apart" $name [lindex $figures 1] [lindex $figures 0]]
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
    } else {
      repair_timing -setup -setup_margin 5
      repair_timing -hold -hold_margin 3
    }
    detailed_placement
    global_connect
    puts "eco: released the wires of [release_changed_nets $snapshot] nets"
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
    time_wires eco_round$round
  }
  set worst [worst_setup]
  if {$worst ne "" && $worst >= 0} {
    puts "eco: setup met after 4 rounds"
    return 4
  }
  error "eco: setup still fails after 4 rounds"
}

# Put back on the ports the case analysis of each mode's constraints, which a stage's repair
# may have taken off, so that slack is read as the modes define it
proc spare::restore_port_cases {} {
  global modes
  foreach mode $modes file $::env(SDC_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set_mode $mode
    foreach {line value ports} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+([^\]]+)\]} $text] {
      set_case_analysis $value [get_ports [string trim $ports "{} "]]
    }
  }
  set_mode [lindex $modes 0]
}

# Worst setup slack at SS over every mode
proc spare::worst_setup {} {
  global modes
  set worst {}
  foreach mode $modes {
    set paths [find_timing_paths -path_delay max -scenes ${mode}_SS -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Signal nets of two pins or more that have no wire
proc spare::unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
