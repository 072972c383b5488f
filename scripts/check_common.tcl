# VERDICTS
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}

proc finish {name} {
  global failures
  puts [expr {$failures ? "$name CHECK FAILED ($failures)" : "$name CHECK PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

# A check that cannot read its input fails at once.
proc require_inputs {name variables} {
  foreach variable $variables {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      verdict 0 "input $variable is missing or unreadable"
      finish $name
    }
  }
}

# Any error past this point is a failed check, not a crash with exit 0.
proc guarded {name script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict 0 "could not run: [lindex [split $message \n] 0]"
    finish $name
  }
}

# VIEWS
proc read_views {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
