# =============================================================================
# view_procs.tcl
# Shared procedures of the view writers and checks
# =============================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "views: FAIL $message"
}
proc finish_check {name} {
  if {[llength $::failures] > 0} {
    error "views: $name check failed [llength $::failures] times"
  }
  puts "views: $name check passed"
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Pin names of the abstract and whether each is a supply
proc abstract_pins {file} {
  set pins {}
  foreach {match name use} [regexp -all -inline -line {^  PIN (\S+)\n(?:    .*\n)*?    USE (\w+) ;} [read_text $file]] {
    dict set pins $name [expr {$use in {POWER GROUND}}]
  }
  if {[dict size $pins] == 0} {
    error "views: $file has no pins"
  }
  return $pins
}
