# Deliberately bad: chain 3 skips its tenth flop, so it is one flop shorter than the stitching report says.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CASE_IN)
set block [ord::get_db_block]

# The scan data pin that a net feeds
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [scan_load [[$inst findITerm X] getNet]]
    }
  }
  error "no scan data pin on [$net getName]"
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set chain {}
for {set index 0} {$index < 10} {incr index} {
  set flop [[scan_load $net] getInst]
  lappend chain $flop
  set net [[$flop findITerm Q] getNet]
}
set skipped [lindex $chain 8]
set before [[[lindex $chain 7] findITerm Q] getNet]
[[lindex $chain 9] findITerm SCD] disconnect
[[lindex $chain 9] findITerm SCD] connect $before
puts "chain 3 now passes by [$skipped getName]"
write_verilog $::env(CASE_OUT)
