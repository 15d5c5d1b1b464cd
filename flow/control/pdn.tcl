# Control partition power grid

source flow/common/open.tcl
source flow/common/checks.tcl
open_stage 2_3_floorplan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails follow the rows on M1 and M2. Straps run on M5 and M6, and the M6 straps are the
# block's supply pins, which the top's M7 straps cross and join. Most of the drop is along
# the M1 and M2 rails between M5 straps: at a 2.16 um M5 pitch the placed lane slice read
# 0.45% (VDD) and 0.50% (VSS) at TT with 20% activity and 4 mW a macro, against 0.64% and
# 0.73% at 5.4 um, inside the partition's 0.6% share.
set m5_pitch 2.16
set m6_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply pins are M4 bars across the whole macro: the M5 straps above take them.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies {VDD VSS}
save_stage 3_pdn
