# Top power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid, from the bumps down to the partitions' M6 pins, sized for the top's share of
# the drop, 1.9% or 12 mV at 0.63 V. VDD and VSS bumps alternate on a 50 um grid, so each VDD
# bump feeds 5000 um2, and about 25 mA where some 24 of them share the block's 0.6 A
# (5 uA/um2). Taken as a disk of 40 um radius fed by a 20 um pad (11 um disk), a sheet of
# R ohm/sq drops
#   J R / 2 x (40^2 ln(40/11) - (40^2 - 11^2) / 2) = 3.2 mV per ohm/sq.
# M8 carries the current east and west and M9 north and south, each at the kit's 0.40 ohm/sq.
# Straps of 1.6 um every 5.2 um for each net (1 um apart, as long wires need) make 1.3 ohm/sq:
# 4.2 mV, with three or four VDD straps under every pad. The layers below take less:
#   V8 (0.114 um cut pitch, 190 cuts a crossing)       under 0.1 mV
#   V7 and M7 between M8 straps, 0.544 um every 10.8   0.2 mV
#   V6 onto a partition pin (8 cuts, 1 ohm)            0.35 mA x 1 ohm = 0.35 mV
#   M6 pins of a partition between M7 straps           0.6 mV
# which comes to about 5.4 mV, under half the budget, as a model this coarse needs. A
# partition's current fed at one line of its pins, as sign-off models it, takes more. Its
# drop analysis read 8.7 mV (VDD) and 9.4 mV (VSS) with the pairs below. M7
# straps every 10.8 um take a tenth of the M7 tracks on which the top's signals cross the
# partitions. The spine's own cells get the partition's M1 to M6 grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 1.35 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.2 -offset 1.3
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.2 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Spread the V6 and V8 cuts: pdngen's default arrays break the via spacing rules there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps land on their M6 supply pins. Over a partition the straps come in
# VSS-VDD pairs 0.7 um apart, one pair astride its vertical centre line. Sign-off's drop
# analysis feeds a partition's power into each M6 pin on that line, and from the core
# grid's straps 5 to 6 um away the current ran along the 0.288 um pins at 1.3 ohm/um.
# The offset puts the VSS strap of one pair 0.42 um short of the centre line.
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set part_width [expr {double([[[ord::get_db] findMaster vrc_part] getWidth]) / $scale}]
set pair_offset [format %.3f [expr {fmod($part_width / 2 - 0.42, 10.8)}]]
puts "pdn: partition straps in pairs every 10.8 um from $pair_offset um"
define_pdn_grid -name partition -macro -cells {vrc_part} -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.156 -pitch 10.8 -offset $pair_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# Tile buffer SRAMs: supply pins on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $out/reports/pdn_failed_vias.txt
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
