source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# SCAN FLOPS
# The scan twin has two more pins, so each flop is made anew under its own name, with the same
# connections and placement group. Until the chains are stitched, each flop shifts its own output.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $connections { [$flop findITerm $pin] connect $net }
  if {$group ne "NULL"} { $group addInst $flop }

  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect [dict get $connections Q]
  }
  [$flop findITerm SCD] connect [dict get $connections Q]
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers, and test mode must open them all.
set tied_nets {}
set opened 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $test_mode} continue
  if {$net ne "NULL"} {
    $pin disconnect
    lappend tied_nets [$net getName]
  }
  $pin connect $test_mode
  incr opened
}

# Tie buffers and tie cells left without loads go. Nets are held by name, since one may be
# destroyed while another entry still names it.
set removed 0
set tied_nets [lsort -unique $tied_nets]
while {[llength $tied_nets]} {
  set net [$block findNet [lindex $tied_nets 0]]
  set tied_nets [lrange $tied_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} { lappend tied_nets [$input getName] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "SCAN $swapped flops replaced, $opened clock gates opened in test mode, $removed tie cells removed"

# CHECKPOINT
write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
