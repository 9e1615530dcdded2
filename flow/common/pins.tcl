# Pin rows along the die edges

# Ports of the given base names, in that order, bus bits from 0 up
proc ports_of {bases} {
  set ports {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp [format {^%s\[([0-9]+)\]$} $base] $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {[llength $bits] == 0} {
      error "no port named $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Track positions (um) of a layer across its preferred direction
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set scale [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {double($origin) / $scale}] [expr {double($step) / $scale}]]
}

proc snap_to_track {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Stretches along an edge (um) that the layer's supply straps take, with their spacing
proc strap_stretches {layer_name edge} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set spacing [expr {double([$layer getSpacing]) / $scale}]
  set stretches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge in {N S}} {
          lappend stretches [list [expr {double([$box xMin]) / $scale - $spacing}] [expr {double([$box xMax]) / $scale + $spacing}]]
        } else {
          lappend stretches [list [expr {double([$box yMin]) / $scale - $spacing}] [expr {double([$box yMax]) / $scale + $spacing}]]
        }
      }
    }
  }
  return $stretches
}

proc in_stretches {position stretches} {
  foreach stretch $stretches {
    if {$position >= [lindex $stretch 0] && $position <= [lindex $stretch 1]} {
      return 1
    }
  }
  return 0
}

# Place groups of ports one after another along an edge (N, S, E or W), between the
# positions from and to (um along the edge), with a gap between groups on top of the pitch.
# Pins keep off
# the columns or rows of the layer's supply straps, so that their wires can run straight in.
proc place_pin_groups {groups edge layer from to gap} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [layer_tracks $layer] origin step
  set straps [strap_stretches $layer $edge]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set usable [expr {abs($to - $from) - $gap * ([llength $groups] - 1)}]
  set pitch [expr {max($step, floor($usable / max(1, $total - 1) / $step) * $step)}]
  set direction [expr {$to >= $from ? 1 : -1}]
  set position $from
  foreach group $groups {
    foreach port $group {
      set along [snap_to_track $position $origin $step]
      while {[in_stretches $along $straps]} {
        set along [expr {$along + $direction * $step}]
        set position [expr {$position + $direction * $step}]
      }
      switch $edge {
        N { set location [list $along [expr {double([$die yMax]) / $scale}]] }
        S { set location [list $along [expr {double([$die yMin]) / $scale}]] }
        E { set location [list [expr {double([$die xMax]) / $scale}] $along] }
        W { set location [list [expr {double([$die xMin]) / $scale}] $along] }
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $direction * $pitch}]
    }
    set position [expr {$position + $direction * $gap}]
  }
  return $pitch
}
