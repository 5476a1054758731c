# Channel partition power grid

source flow/gcu_chan/setup.tcl
set start [clock seconds]
open_stage 2_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, straps on M5 and M6. The M6 straps are the
# partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps every 2.7 um. At 5.4 um the static drop reached 1.13% under a
# register file, whose whole current enters one point of its middle supply
# bar, and 0.8% in the top rows, against the partition's share of 1%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars, which the M5 straps over them reach
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $queue_macro $table_macro] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

report_stage 3_pdn
save_stage 3_pdn
puts "flow: power grid took [expr {[clock seconds] - $start}] s"
