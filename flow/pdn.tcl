# Power grid of dupion_bre (ORFS PDN_TCL)

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the drop analysis (PSM-0021).
# These are the extraction rules' values, in the session's units (kohm per um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# core grid, over the macro rows too; the block's pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 cross every macro several times, so each M4 supply rail of a macro is
# tapped along its whole length and its current leaves on all four sides
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 2.16

# vias; the cut pitches keep V6 and V8 to the deck's spacing, which the default arrays break
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 rails join the M5 straps that cross them
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -orient {R0 MY} \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
