# Minette-DUP power grid

source flow/libraries.tcl
read_db $flow_dir/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails reach M5 straps through via stacks, and the M5 straps
# reach the M8 and M9 mesh, which is fed at the block's M9 pins. M6 and M7
# stay free for the crossbar buses but for the pads of the M5 to M8 stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# Add a VDD strap on M8 in the north band. The pitch leaves VDD's last M8
# strap at y 124.96 um, 18 um below the core's top edge, where the record
# inputs' registers and buffers sit. Their M5 straps alone fed that band,
# and sign-off read a static drop of 3.41% there on the sustained workload.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 137.84 -number_of_straps 1 -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the upper stacks, since the default arrays break the
# kit's spacing rules for V6 and for V8 (seen only at sign-off). Keep the
# stacks to 8 rows of cuts: across the whole 1.6 um of an M8 strap they
# left M6 landings 1.5 um tall, over M6's limit of 640 nm, and a V7 row
# outside the M7 landing (sign-off DRC, runs/13).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps cross the SRAMs' M4 supply stripes and join the mesh above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -orient {R0 MY} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.88 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# M8 and M9 carry no resistance in the platform, which stops any drop
# analysis. Give them the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

write_db $flow_dir/pdn.odb
