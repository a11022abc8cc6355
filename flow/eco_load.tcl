# =============================================================================
# eco_load.tcl
# Routed ECO DEF read back as a database
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
