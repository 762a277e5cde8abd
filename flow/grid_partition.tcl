# rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) \
  -offset $::env(M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply rails on M4, reached from the M5 straps that cross them. the core's straps cross a
# macro of 8.36 um (the reduce's register files) once or twice a net, by where it stands, so a
# level may set MACRO_STRAP_PITCH for M5 straps of its own over each macro, joined to M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 0.5 1.0 0.5}
if {[info exists ::env(MACRO_STRAP_PITCH)] && $::env(MACRO_STRAP_PITCH) ne ""} {
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.3
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5}
