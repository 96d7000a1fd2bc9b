# Parasitics of the final layout, in the open OpenROAD, with the platform's rules and wire settings.
# The router's own extraction of release 1.4's layout gave 9.9% more capacitance than this one
# (96.57 against 87.87 pF; run r39), from the layers above and below each wire, and read the worst
# setup path 13 ps slower than sign-off. With the same rules file and settings this extraction equals
# sign-off's SPEF but for its date line.
# Needs EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_SPEF and PLATFORM_DIR.

# one library for the units of setRC.tcl's via resistances
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
