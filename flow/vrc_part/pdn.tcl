# Partition power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes from the partition's share of the drop, 0.5% or 3.2 mV at 0.63 V. The block
# draws about 0.6 A over 430 x 310 um (4.5 uA/um2 on average), and a 256x64 SRAM 6.3 mA.
# Each VDD rail (every 0.54 um) reaches M5 through a V2 to V4 stack of one cut each, 46 ohm,
# so the pitch of the M5 straps sets most of the drop. With VDD straps every 1.35 um on M5
# and every 5.4 um on M6, and the kit's 0.83 ohm/sq on M2, 0.46 on M5 and 11.8 ohm a V5 cut:
#   rails between M5 straps       2.4 uA/um x 46 ohm/um x 1.35^2 / 8   0.03 mV
#   via stack at each crossing    3.3 uA x 46 ohm                      0.15 mV
#   M5 between M6 straps          6.1 uA/um x 3.9 ohm/um x 5.4^2 / 8   0.09 mV
#   V5, four cuts a crossing      33 uA x 3 ohm                        0.10 mV
# That is 0.4 mV at the average current. Placed at the libraries' default activity, the
# lanes and the ray setup drew up to ten times the average, and the drop at M5 pitches of
# 5.4, 2.7 and 1.35 um was 9, 5 and 2.8 mV at the 99th percentile of cells. The M5 straps
# take a quarter of the M5 tracks. An SRAM's 6.3 mA spreads over its twelve M5 straps. The
# M6 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 1.35 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run across each macro on M4, under the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $out/reports/pdn_failed_vias.txt
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
