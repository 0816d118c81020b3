# wleq_slice grid: rails, M5 and M6 straps in the top's own rows, M7 straps, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern $pdn(power_pins) -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern $pdn(ground_pins) -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the supply pins, under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 and M8-M9 vias stand closer than the deck's cut spacing allows, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 straps are their supply pins, met by the top's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wleq_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
