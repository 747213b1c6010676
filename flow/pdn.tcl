source flow/open.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps over the rows, and a mesh whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run horizontally, so M8 joins the vertical M5 straps through stacked vias. A pair of
# M8 straps must lie whole in the 4.7 um gap between M6 straps, or the grid builder drops the stacks
# as obstructed. M8 runs at half the M9 pitch, because the M5 and M6 spans between M8 straps carried
# most of the static drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 21.6 -offset 2.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing rules from V6 up. Between M5 and M8 the stack is also
# held to four rows, so its M6 landing is 0.29 um tall (M6 allows 0.64 across its direction) and
# blocks few M6 and M7 tracks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M5 straps land on their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $::env(REPORTS_DIR)/pdn_failed_vias.txt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
