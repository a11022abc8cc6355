# =============================================================================
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# =============================================================================

set_thread_count $::env(THREADS)
read_db $::env(PNR)/1_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules of the deck, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# Every SRAM has its supply pins on M4 across its full width. With the core
# grid alone, a bin directory drew its 1.4 mA through one M6 strap and up to
# 4 um of M6 to the nearest M7 strap, which gave the worst static drop of the
# block (2.5%). Each macro therefore gets M5 and M6 straps of its own at
# 2.16 um, and the core M7 straps are twice as dense, so that the macro
# current spreads over several M6 straps and reaches M7 within 5.4 um.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.96  -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# -----------------------------------------------------------------------------
# Supply checks
# -----------------------------------------------------------------------------

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR)/2_pdn.odb
