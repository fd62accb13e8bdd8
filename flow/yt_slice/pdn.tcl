# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid ends on M6, whose straps are the block's supply pins. The
# engine's M7 straps cross them and drop vias onto them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart, at an offset that leaves each row end
# beside a macro halo within 2.5 um of a strap pair. At 5.4 um the pocket
# west of bank 6 was 4.8 um from its nearest pair, and its two clock buffers
# read 1.36% of static drop at sign-off.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.63
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM macros
# Their supply pins are M4 bars across the whole macro. Over the macros the
# M5 straps stand at half the core pitch, since each macro draws its 3 to
# 4 mW through them and the core pitch left the banks at 1.14% of static drop.
# The core's own M5 straps stop at the macro halo.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -voltage_domains CORE -halo {1.0 1.08 1.0 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
