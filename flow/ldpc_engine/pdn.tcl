# ============================================================================
# pdn.tcl
# Engine power grid with its supply pins on M6
# ============================================================================

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the pins that
# the top's M7 straps land on, at the widest M6 width, since the top's
# analysis feeds each pin's share of the engine's current in at its middle.
# The M5 straps stand 3.6 um apart: at 5.4 um the row ends beside the macro
# halos hung too far from a strap on their 18 nm rails, and the clock
# buffers there broke the drop limit.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 3.6 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply stripes are on M4 and are joined from the M5 straps
# that cross them.
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} \
  -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# A register file is 8.36 um wide, so the core straps reach its M4 stripes
# once or twice, and all of its current went through one via on each
# stripe. It gets its own M5 straps every 1.08 um, which take M5 tracks
# over the files only.
define_pdn_grid -name files -voltage_domains CORE -macro -orient {R0 MY} \
  -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.8 \
  -number_of_straps 7
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}
