# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own rows take the stock ASAP7 mesh on M1, M2, M5 and M6, which
# stops at the slices. M7 straps run over the whole die, slices included,
# and are the engine's supply pins. A pair every 5.4 um carries a slice's
# current to the feed rows with half the drop of a pair every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices
# A slice's grid ends in M6 straps, which are its supply pins. The M7
# straps above drop vias onto them.
define_pdn_grid -name slice -macro -cells yt_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
