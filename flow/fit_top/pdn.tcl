# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M7, M8 and M9 straps of each rail stand 8 um apart, VSS 4 um beside VDD. The bump array (40 um a rail, VSS bumps
# offset by 20 um in both directions) then has straps of its own rail under the centre of every bump.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 straps as in the partition, so that the rails climb to M7 in few places. Stacks from M2 straight to M7
# under every M7 strap blocked M3 to M6 and left shorts on M3 that detailed routing could not clear.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 7.974 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 5.92 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 7.974 -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart against the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Stock via arrays on M8 to M9 break the deck's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 straps are its supply pins. The top's M7 straps cross them, and the V6 arrays need a cut pitch
# of 0.34 by 0.08 um, since pdngen's default arrays break the deck's V6 spacing.
define_pdn_grid -name partitions -macro -cells fit_part -voltage_domains CORE -grid_over_pg_pins \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
