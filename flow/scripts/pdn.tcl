# Ravine-TMX power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M7 stops at the blockage over the middle third of the core, so M6 alone
# carries the supply across that band. 0.544 um is the widest M6 that the
# technology allows, so the straps also stand twice as close as M5's. At
# 5.4 um, the table macros in the band dropped VDD by 2.548% (route-02).
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.385
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V8 cuts closer than the deck's cut spacing, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: M5 straps across the fakeram M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
