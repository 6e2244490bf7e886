# Power grid: rails, M5/M6 and M8/M9 straps, macro grids on M4

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The bumps land on M9, so the block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 stand at half the pitch of M7. M9 is thin, and a pad's current
# spreads sideways on it and M8 to the macros between the bumps: at 10.8 um
# the static drop reached 2.6% on VSS under the pyramid banks. A second set
# of straps over one band only, between the regular ones, was not drawn by
# the grid generator, so the closer pitch covers the whole core, the line
# banks' column included.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Each macro has VDD and VSS as M4 stripes across its width. The core
# grid's M5 straps cross a macro only about three times a rail, and the
# static drop then sat in the macros, at 13.6 mV in the line banks against
# 4 to 6 mV elsewhere. Each macro gets M5 straps of its own at a fifth of
# the core pitch, joined to its M4 stripes and to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
