add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6; the M6 straps are the lane's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# their supply pins run on M4 across the macro, under the core grid's M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
