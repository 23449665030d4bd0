# Power grid of ulc_top

# Connect supplies, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells, and the mesh up to M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias at the kit's cut pitch: the default arrays break V6 spacing and the M8 to M9 wires
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 pins through M7
define_pdn_grid -name partitions -macro -cells ulc_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Weight RAMs: M4 pins to M5, and denser M8 and M9 above them
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid rams -layer M8 -width 1.6 -spacing 1.0 -pitch 7.2 -offset 1.08
add_pdn_stripe -grid rams -layer M9 -width 1.6 -spacing 1.0 -pitch 7.2 -offset 1.08
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid rams -layers {M7 M8}
add_pdn_connect -grid rams -layers {M8 M9} -cut_pitch {0.114 0.114}
