# Top clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/clock.tcl
load_stage place
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Centre of a pin in um
proc pin_center {iterm} {
  global scale
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# New clock buffer at a place in um, driven from a net, with a net of its own
proc new_clock_buffer {name input x y {master BUFx16f_ASAP7_75t_L}} {
  global block scale
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x * $scale)}] [expr {int($y * $scale)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Hold a buffer centred on a place in um: on the site of the nearest row that has room for it
# there, in the row's orientation, and FIRM, so that legalization moves the cells around it
# and not the buffer. The floorplan leaves the H's centre a gap between the tile buffer's
# macros, which the legalizer would otherwise leave in favour of the cells placed there.
proc fix_on_row {inst x y} {
  global block scale
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [expr {int(round($x * $scale)) - $width / 2}]
  set bottom [expr {int(round($y * $scale)) - $height / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set column [expr {[$box xMin] + int(round(double($left - [$box xMin]) / $site)) * $site}]
    if {$column < [$box xMin] || $column + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $bottom) + abs($column - $left)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $column [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "no row has room for [$inst getName] at $x $y"
  }
  lassign $best distance column row_y orient
  $inst setOrient $orient
  $inst setLocation $column $row_y
  $inst setPlacementStatus FIRM
  puts [format "cts: %s held at %.3f %.3f (%s), %.3f um from the place asked" [$inst getName] \
    [expr {double($column) / $scale}] [expr {double($row_y) / $scale}] $orient [expr {double($distance) / $scale}]]
}

# Mean late arrival of the registers below a tap
proc tap_register_mean {tap_net} {
  set total 0.0
  set count 0
  foreach entry [clock_nets_below $tap_net] {
    foreach iterm [[lindex $entry 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[$inst getMaster] getName]]} {
        set total [expr {$total + [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]}]
        incr count
      }
    }
  }
  return [expr {$total / max(1, $count)}]
}

# Put a chain of count buffers between a side's arm and its tap
proc set_delay_chain {side count arm} {
  global block scale
  for {set index 0} {[set inst [$block findInst clock_delay_${side}_$index]] ne "NULL"} {incr index} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set tap [$block findInst clock_tap_$side]
  lassign [$tap getLocation] x y
  set input $arm
  for {set index 0} {$index < $count} {incr index} {
    set input [new_clock_buffer clock_delay_${side}_$index $input [expr {double($x) / $scale}] [expr {double($y) / $scale}] BUFx4_ASAP7_75t_R]
  }
  set pin [$tap findITerm A]
  $pin disconnect
  $pin connect $input
}

# Take every sink off the clock net. The SRAMs and the APB clock mux are hung on the tree
# once it stands; the registers go onto the tap of their side.
set clock_net [[$block findBTerm clk] getNet]
set partitions {}
set srams {}
set mux_pin ""
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "vrc_part"} {
    lappend partitions $iterm
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {[regexp {^AO22} [$master getName]]} {
    set mux_pin $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat $partitions $registers [list $mux_pin]] {
  $iterm disconnect
}
foreach inst $srams {
  [$inst findITerm clk] disconnect
}
puts [format "cts: %d partitions, %d SRAMs, %d registers on clk" [llength $partitions] [llength $srams] [llength $registers]]

# Find the H: its arms end at the partitions' clock pins, in the middle of their spine
# edges, and the bar runs along the middle of the spine between them
set xs {}
set ys {}
foreach iterm $partitions {
  lassign [pin_center $iterm] x y
  lappend xs $x
  lappend ys $y
}
set west_x [tcl::mathfunc::min {*}$xs]
set east_x [tcl::mathfunc::max {*}$xs]
set middle_x [expr {($west_x + $east_x) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# Lay the trunk from the pin in the SW corner: north over the partition on M7 to the spine,
# then east along the spine to its centre. The entry buffer stands at the spine's south
# edge, the first place beside the pin that is free of the partition. The hops are long,
# because on double-width wire a buffer costs more delay than 100 um of trunk.
set trunk_master BUFx16f_ASAP7_75t_SL
lassign [pin_center [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set start_x [expr {$port_x + 2.0}]
set spine_low [expr {[tcl::mathfunc::min {*}$ys] + 2.0}]
set net [new_clock_buffer clock_trunk_entry $clock_net $start_x $spine_low $trunk_master]
set trunk_nets [list $net]
set north [expr {$middle_y - $spine_low}]
set length [expr {$north + $middle_x - $start_x}]
set hops [expr {int(ceil($length / 150.0)) - 1}]
for {set hop 1} {$hop <= $hops} {incr hop} {
  set along [expr {$hop * $length / ($hops + 1)}]
  if {$along < $north} {
    set x $start_x
    set y [expr {$spine_low + $along}]
  } else {
    set x [expr {$start_x + $along - $north}]
    set y $middle_y
  }
  set net [new_clock_buffer clock_trunk_$hop $net $x $y $trunk_master]
  lappend trunk_nets $net
}

# Split into the bar of the H at the centre, and drive each arm from the end of the bar.
# Each arm ends at the clock pins of a north and a south partition, 30 um away.
set centre [new_clock_buffer clock_h_centre $net $middle_x $middle_y $trunk_master]
lappend trunk_nets $centre
fix_on_row [$block findInst clock_h_centre] $middle_x $middle_y
set arms [dict create]
foreach side {west east} x [list $west_x $east_x] {
  dict set arms $side [new_clock_buffer clock_h_$side $centre $x $middle_y $trunk_master]
  lappend trunk_nets [dict get $arms $side]
}

# Route the trunk and the H at double width and spacing, which halves their resistance
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
foreach iterm $partitions {
  lassign [pin_center $iterm] x y
  $iterm connect [dict get $arms [expr {$x < $middle_x ? "west" : "east"}]]
}

# Hang a tap for the registers of each side on its arm. Each tap gets a tree of its own,
# as do the APB and TAP clocks.
set taps [dict create]
foreach side {west east} x [list $west_x $east_x] {
  dict set taps $side [new_clock_buffer clock_tap_$side [dict get $arms $side] $x $middle_y]
}
foreach iterm $registers {
  lassign [pin_center $iterm] x y
  $iterm connect [dict get $taps [expr {$x < $middle_x ? "west" : "east"}]]
}
set mux_net [[[$mux_pin getInst] findITerm Y] getNet]
set tck_net [[$block findBTerm tck] getNet]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets [list [[dict get $taps west] getName] [[dict get $taps east] getName] [$mux_net getName] [$tck_net getName]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree ${stage}_built

# Hang the SRAMs 60 ps ahead of the registers, as in the partition, and the APB registers
# with them, before the taps are delayed, which moves all that hangs below a tap alike
set register_mean [register_clock_mean]
hang_macro_clocks $srams clk BUFx12f_ASAP7_75t_L [expr {$register_mean - 60.0}] [dict values $taps]

# Hang the clk input of the APB clock mux so that the APB registers, which run on clk in
# shift and capture, meet the core registers there. The first try measures the delay from
# the mux input to those registers.
set mux [$mux_pin getInst]
set apb_pins {}
foreach entry [clock_nets_below $mux_net] {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend apb_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set mux_input "[$mux getName]/[[$mux_pin getMTerm] getName]"
set below 100.0
foreach try {1 2} {
  hang_macro_clocks [list $mux] [[$mux_pin getMTerm] getName] BUFx12f_ASAP7_75t_L [expr {$register_mean - $below}] \
    [dict values $taps]
  set total 0.0
  foreach pin $apb_pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  set below [expr {$total / [llength $apb_pins] - [late_arrival $mux_input]}]
}
puts [format "cts: %d APB registers, %.1f ps behind the mux input" [llength $apb_pins] $below]

# Delay each tap so that its registers meet the partitions' registers, whose insertion
# the SS timing view gives as the latest clock tree path behind the pin. A chain of small
# buffers ahead of the tap buffer takes up the difference. The first try guesses 20 ps a
# buffer, and the second measures it.
set file [open $part_out/views/vrc_part_SS.lib]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} [read $file] -> insertion
close $file
set pin_arrival 0.0
foreach iterm $partitions {
  set pin_arrival [expr {$pin_arrival + [late_arrival "[[$iterm getInst] getName]/clk"] / [llength $partitions]}]
}
set target [expr {$pin_arrival + $insertion}]
set step 20.0
set chain [dict create west 0 east 0]
foreach try {1 2} {
  set before [dict create]
  foreach side {west east} {
    set mean [tap_register_mean [dict get $taps $side]]
    dict set before $side $mean
    dict set chain $side [expr {max(0, [dict get $chain $side] + int(round(($target - $mean) / $step)))}]
    set_delay_chain $side [dict get $chain $side] [dict get $arms $side]
  }
  estimate_parasitics -placement
  set steps {}
  foreach side {west east} {
    set mean [tap_register_mean [dict get $taps $side]]
    if {$try == 1 && [dict get $chain $side] > 0} {
      lappend steps [expr {($mean - [dict get $before $side]) / [dict get $chain $side]}]
    }
    puts [format "cts: %s registers at %.1f ps behind %d delay buffers, target %.1f ps (partition pins %.1f, insertion %.1f)" \
      $side $mean [dict get $chain $side] $target $pin_arrival $insertion]
  }
  if {[llength $steps]} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
}

# Legalize the tree's cells and report it
estimate_parasitics -placement
detailed_placement
global_connect
check_placement -verbose
report_clock_tree $stage
save_stage cts
