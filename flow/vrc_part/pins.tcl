# Partition pins

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/pins.tcl
load_stage pdn
suppress_message PPL 70
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $scale}]
set middle [expr {$width / 2}]

# All pins on the north edge, which faces the spine in every placement. Rays and hits go
# west of the clock; fill and the slow control groups go east, because the east end lies at
# the middle of the top in all four placements.
place_pin_groups [list [ports_of {ray_valid ray_data ray_credit}] [ports_of {hit_valid hit_data hit_credit}]] \
  N M5 4.0 [expr {$middle - 4.0}] 2.0

# Clock in the middle of the edge, reset beside it
place_pin_groups [list [ports_of rst_n] [ports_of clk]] N M5 [expr {$middle - 2.0}] $middle 0.0

place_pin_groups [list \
    [ports_of {fill_valid fill_last fill_data fill_credit}] \
    [ports_of {cfg_density_lo cfg_density_hi cfg_step_limit cfg_t_far}] \
    [ports_of {part_busy part_error}] \
    [ports_of {bist_run bist_done bist_fail}] \
    [ports_of {scan_en test_mode scan_in scan_out}]] \
  N M5 [expr {$middle + 4.0}] [expr {$width - 4.0}] 2.0

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage pins
