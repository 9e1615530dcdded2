# Top pins

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/pins.tcl
load_stage pdn
suppress_message PPL 70
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Find the spine between the partition rows
set spine_low [expr {double([[[$block findInst u_part2] getBBox] yMax]) / $scale + 2.0}]
set spine_high [expr {double([[[$block findInst u_part0] getBBox] yMin]) / $scale - 2.0}]
set middle [expr {double([[$block getDieArea] dx]) / $scale / 2}]

# Spine ends: rays and depth enter the west end, results leave the east end
place_pin_groups [list [ports_of {ray_valid ray_last ray_data ray_ready}]] W M4 $spine_low $spine_high 0
place_pin_groups [list [ports_of {depth_valid depth_last depth_data depth_ready}]] W M6 $spine_low $spine_high 0
place_pin_groups [list [ports_of {res_valid res_last res_data res_ready}]] E M6 $spine_low $spine_high 0

# Middle of the north and south edges: these wires reach the spine on M7 over the inner
# corners of the partitions, which block the layers below. The south pins stand at least two
# M7 tracks apart.
place_pin_groups [list [ports_of {fill_valid fill_last fill_data fill_ready}]] N M7 \
  [expr {$middle - 20.0}] [expr {$middle + 20.0}] 0
set south [list \
  [ports_of {pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr irq}] \
  [ports_of {tck trst_n tms tdi tdo}] \
  [ports_of {scan_en scan_in scan_out}]]
set half [expr {max(40.0, 0.128 * [llength [concat {*}$south]] / 2 + 2.0)}]
place_pin_groups $south S M7 [expr {$middle - $half}] [expr {$middle + $half}] 1.0

# SW corner: clock and reset
place_pin_groups [list [ports_of {clk rst_n}]] S M7 3.0 5.0 0

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage pins
