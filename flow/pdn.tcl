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
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0

# The line banks and the along-scan datapath beside them draw the most
# current per area, so the column gets a second set of M9 straps between
# the regular ones.
set column_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_128x64] getWidth]]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 4.7 \
  -number_of_straps [expr {int(ceil($column_width / 10.8))}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Each macro has VDD and VSS as M4 stripes across its width. The M5
# straps of the core grid cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
