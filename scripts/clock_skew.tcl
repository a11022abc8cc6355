# =============================================================================
# clock_skew.tcl
# Insertion delay and skew between the two clock trees
# =============================================================================

# The cfg and core domains are timed as one synchronous system, so any
# offset between the two trees' mean arrivals comes straight off the paths
# between them. The limit is the sign-off bound on port registers for ASAP7,
# in ps. Skew at the port registers is left to the sign-off clocks check.
set interclock_limit 30.0

set corner $::env(SKEW_CORNER)
set platform $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Database and timing
# -----------------------------------------------------------------------------

read_db $::env(SKEW_DB)
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Before the tree is built the clock ports drive every register directly.
foreach clock {core_clk cfg_clk} {
  set sinks [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  if {$sinks > 64} {
    error "$clock drives $sinks pins directly, so $::env(SKEW_DB) has no clock tree"
  }
}

# Clocks are propagated before the parasitics are estimated, or the clock
# nets are left without wire load.
set_propagated_clock [all_clocks]

if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------

# Latency of a pin, midway between the early and the late arrival of the
# rising clock, so that the OCV derates do not count as skew.
proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set failures 0

foreach clock {core_clk cfg_clk} {
  set latency($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    dict set latency($clock) [[sta::sta_to_db_inst $inst] getName] [pin_latency $pin]
  }
  if {[dict size $latency($clock)] == 0} {
    error "$clock reaches no register"
  }
  set values [dict values $latency($clock)]
  set minimum($clock) [tcl::mathfunc::min {*}$values]
  set maximum($clock) [tcl::mathfunc::max {*}$values]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "skew: %-4s %-8s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f ps" \
          $corner $clock [llength $values] $minimum($clock) $mean($clock) $maximum($clock)]
}

# -----------------------------------------------------------------------------
# Skew between the clocks
# -----------------------------------------------------------------------------

set interclock [expr {abs($mean(core_clk) - $mean(cfg_clk))}]
set verdict [expr {$interclock <= $interclock_limit ? "ok" : "FAIL"}]
puts [format "skew: %-4s core_clk to cfg_clk mean %6.1f ps  limit %4.1f  %s" \
        $corner $interclock $interclock_limit $verdict]
if {$verdict ne "ok"} {
  incr failures
}

if {$failures > 0} {
  puts "skew: FAIL $corner, $failures limits exceeded"
  exit 1
}
puts "skew: PASS $corner"
