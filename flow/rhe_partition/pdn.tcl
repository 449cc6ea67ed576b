# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The partition routes and supplies up to M5, and its M5 straps are its
# supply pins, which the top's M6 straps cross. The followpins drop onto M5
# through stacked vias, since M2 and M4 run the same way. M4 carries the
# ring's east-west sides in the core margin: core M4 straps would sit in the
# followpins' via stacks, which pdngen then cannot place.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072} \
  -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# MACRO GRID
# SRAM supplies are M4 stripes across the macro; the core's M5 straps pass
# over them and drop vias onto them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}
