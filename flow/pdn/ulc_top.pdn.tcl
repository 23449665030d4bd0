# Power grid of ulc_top

# Connect supplies, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells, and the mesh up to M9
# M8 and M9 carry no signals, so they run at the M7 pitch and at the
# layers' widest strap. With 1.6 um straps on a 21.6 um pitch the drop
# from the bumps to the partitions' M6 pins alone was about 3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias at the kit's cut pitch: the default arrays break V6 spacing and the M8 to M9 wires
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 pins through M7
define_pdn_grid -name partitions -macro -cells ulc_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Weight RAMs: M4 pins to M5, and M5 to the core's M6 across them
# The RAM grid has no layer above M5. A strap of its own on M6 to M9 cuts
# the core's straps on that layer at the RAM's halo and is left as an
# island over the RAM, which meets the mesh only through lower straps at
# the edges of the RAM column. That dropped 5 to 48% of the supply there.
# The halo above and below is half the rows' halo, so that the core's M5
# straps run past the last rail beside each RAM and give it a via.
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
