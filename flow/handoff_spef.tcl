# ------------------------------------------------------------------------------
# handoff_spef.tcl    Parasitics of the routed DEF for the hand-off
# ------------------------------------------------------------------------------
#
# LEFS="F.lef .." DEF=F RULES=F SPEF=F openroad -exit -no_init handoff_spef.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ==============================================================================
# Via resistance
# ==============================================================================

# The technology LEF gives the cuts no resistance, so they take the
# platform's via values (setRC.tcl) in ohms. setRC.tcl stops at V8, and V9
# takes the value of V8.
set tech [ord::get_db_tech]
foreach {cut ohms} {
  V1  17.2
  V2  17.2
  V3  17.2
  V4  11.8
  V5  11.8
  V6   8.2
  V7   8.2
  V8   6.3
  V9   6.3
} {
  [$tech findLayer $cut] setResistance $ohms
}

# ==============================================================================
# Extraction
# ==============================================================================

# The rules file holds one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
