# Run as: openroad -exit scripts/check_views.tcl, with VIEWS_CORNER (slow, typ or fast), VIEWS_DEF
# (the final design), VIEWS_SPEF (that corner's parasitics), VIEWS_SDC (the functional constraints
# that the view was written from) and VIEWS_LIBERTY (the view) in the environment, and VIEWS_REPORT
# for the full table.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs VIEWS {VIEWS_DEF VIEWS_SPEF VIEWS_SDC VIEWS_LIBERTY}
source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEWS_CORNER)

# LIMITS
# The views stay within 10 ps of the open timer at every corner, while the RC of another corner
# moves the port arcs by up to 130 ps.
set tolerance 0.015                    ;# ns, at every arc
set endpoints 10000                    ;# ends of each path group searched for an arc; one clock's ends filled 50

# LIBERTY VIEW
# The view as a dict: templates {NAME {var1 VARIABLE index1 VALUES ...}}, pins {PIN CAPACITANCE}
# and arcs {{PIN CLOCK KIND} {TABLE {template NAME values ROWS}}}, where KIND is setup or hold at an
# input and late or early at an output. The early clock-to-output groups carry an sdf_cond.
proc read_view {file} {
  set view [dict create templates {} pins {} arcs {}]
  set channel [open $file]
  set depth 0
  set pin ""
  set timing_depth -1
  set table ""
  while {[gets $channel line] >= 0} {
    while {[string index [string trimright $line] end] eq "\\" && [gets $channel more] >= 0} {
      set line "[string range [string trimright $line] 0 end-1]$more"
    }
    set text [string trim $line]
    if {[regexp {^lu_table_template\s*\((\w+)\)} $text -> template]} {
      dict set view templates $template {}
    } elseif {[regexp {^variable_(\d)\s*:\s*(\w+)} $text -> axis variable]} {
      dict set view templates $template var$axis $variable
    } elseif {[regexp {^index_(\d)\s*\(\s*"([^"]*)"} $text -> axis values]} {
      set values [split [string map {" " ""} $values] ,]
      if {$table ne ""} {
        dict set arc tables $table index$axis $values
      } else {
        dict set view templates $template index$axis $values
      }
    } elseif {[regexp {^bus\s*\(} $text]} {
      set pin ""
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> pin]} {
      dict set view pins $pin 0.0
    } elseif {$pin ne "" && $timing_depth < 0 && [regexp {^rise_capacitance\s*:\s*([-0-9.eE]+)} $text -> value]} {
      dict set view pins $pin $value
    } elseif {[regexp {^timing\s*\(\s*\)} $text]} {
      set timing_depth $depth
      set arc [dict create related "" type "" early 0 tables {}]
    } elseif {$timing_depth >= 0 && [regexp {^related_pin\s*:\s*"?([^";]+)} $text -> related]} {
      dict set arc related $related
    } elseif {$timing_depth >= 0 && [regexp {^timing_type\s*:\s*(\w+)} $text -> type]} {
      dict set arc type $type
    } elseif {$timing_depth >= 0 && [regexp {^sdf_cond\s*:} $text]} {
      dict set arc early 1
    } elseif {$timing_depth >= 0 && [regexp {^(\w+)\s*\((\w+)\)\s*\{} $text -> table template_name]} {
      dict set arc tables $table [dict create template $template_name]
    } elseif {$table ne "" && [regexp {^values\s*\((.*)\)} $text -> body]} {
      dict set arc tables $table values [lmap row [regexp -all -inline {"[^"]*"} $body] {
        split [string map {"\"" "" " " ""} $row] ,
      }]
    }
    incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
    if {$table ne "" && $depth <= $timing_depth + 1} { set table "" }
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set kind ""
      set kinds {setup_rising setup hold_rising hold rising_edge late}
      if {[dict exists $kinds [dict get $arc type]]} { set kind [dict get $kinds [dict get $arc type]] }
      if {$kind eq "late" && [dict get $arc early]} { set kind early }
      if {$kind ne ""} { dict set view arcs [list $pin [dict get $arc related] $kind] [dict get $arc tables] }
      set timing_depth -1
    }
  }
  close $channel
  return $view
}

# A table's value at the axes given as {VARIABLE value ...}, linear between and beyond its points.
proc lookup {view table axes} {
  set grid [dict merge [dict get $view templates [dict get $table template]] $table]
  set values [dict get $table values]
  set points {}
  foreach axis {1 2} {
    if {![dict exists $grid var$axis]} break
    set variable [dict get $grid var$axis]
    if {![dict exists $axes $variable]} { error "no value for the view's axis $variable" }
    lappend points [bracket [dict get $grid index$axis] [dict get $axes $variable]]
  }
  switch [llength $points] {
    0 { return [lindex $values 0 0] }
    1 {
      lassign [lindex $points 0] i w
      set row [concat {*}$values]
      return [expr {(1 - $w) * [lindex $row $i] + $w * [lindex $row $i+1]}]
    }
  }
  lassign [lindex $points 0] i1 w1
  lassign [lindex $points 1] i2 w2
  set low [expr {(1 - $w2) * [lindex $values $i1 $i2] + $w2 * [lindex $values $i1 $i2+1]}]
  set high [expr {(1 - $w2) * [lindex $values $i1+1 $i2] + $w2 * [lindex $values $i1+1 $i2+1]}]
  expr {(1 - $w1) * $low + $w1 * $high}
}

# Lower point and weight of x on an axis
proc bracket {index x} {
  if {[llength $index] < 2} { return {0 0.0} }
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index $i+1]} { incr i }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  list $i [expr {($x - $x0) / ($x1 - $x0)}]
}

# BLOCK TIMING
# An input's constraint against each clock's port, in ns, for rising or falling data at the worst
# end. Setup is the data delay and the check less the capture latency, hold the latency and the
# check less the data delay.
proc input_constraints {port kind transition} {
  global endpoints
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set found {}
  foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
      -group_path_count $endpoints -endpoint_path_count 1] {
    set clock [$end target_clk]
    if {$clock eq "NULL" || $clock eq ""} continue
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    set value [expr {1e9 * ($kind eq "setup" ? $data + [$end margin] - $latency : $latency + [$end margin] - $data)}]
    set name [get_name $clock]
    if {![dict exists $found $name] || $value > [dict get $found $name]} { dict set found $name $value }
  }
  return $found
}

# An output's delay from the rising edge at each clock's port, in ns: the latest arrival for late,
# the earliest for early.
proc output_delays {port kind transition} {
  global endpoints
  set side [expr {$kind eq "late" ? "max" : "min"}]
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [lindex [$clock waveform] 0]
    foreach end [find_timing_paths -rise_from $clock -${transition}_to $port -path_delay $side \
        -group_path_count $endpoints -endpoint_path_count 1] {
      set value [expr {1e9 * ([[$end path] arrival] - $edge)}]
      if {![dict exists $found $name] || ($kind eq "late") == ($value > [dict get $found $name])} {
        dict set found $name $value
      }
    }
  }
  return $found
}

proc port_slew {port} {
  set pin [sta::get_port_pin $port]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# BLOCK AND VIEW
guarded VIEWS {
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_views
  read_def $::env(VIEWS_DEF)
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)

  set view [read_view $::env(VIEWS_LIBERTY)]
  set clock_ports {}
  foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
  }
  set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
}

# ARCS
# {PORT CLOCK KIND TRANSITION} {block VALUE view VALUE}
# The view's clock-to-output carries no on-chip variation, which the derates of the level above
# add to its delay arcs. Its setup and hold keep the block's derates, which none above reach. So
# the inputs are timed with the derates of the SDC, and the outputs after they are taken off.
set arcs {}
guarded VIEWS {
  set signal_ports {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$port in [dict values $clock_ports] || [$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_ports $port
  }
  foreach direction {input output} {
    if {$direction eq "output"} { unset_timing_derate }
    foreach port $signal_ports {
      set object [get_ports $port]
      if {[get_property $object direction] ne $direction} continue
      set input [expr {$direction eq "input"}]
      foreach kind [expr {$input ? {setup hold} : {late early}}] {
        foreach transition {rise fall} {
          set block [expr {$input ? [input_constraints $object $kind $transition] \
            : [output_delays $object $kind $transition]}]
          dict for {clock value} $block { dict set arcs [list $port $clock $kind $transition] block $value }
        }

        # The view at the block's slews, and at the block's load with the view's own pin capacitance
        dict for {clock source} $clock_ports {
          if {![dict exists $view arcs [list $port $clock $kind]]} continue
          set tables [dict get $view arcs [list $port $clock $kind]]
          set clock_slew [port_slew [get_ports $source]]
          if {$input} {
            set axes [list related_pin_transition $clock_slew constrained_pin_transition [port_slew $object]]
            set names {rise rise_constraint fall fall_constraint}
          } else {
            set load [expr {1e12 * [sta::port_ext_pin_cap $object max] + [dict get $view pins $port]}]
            set axes [list input_net_transition $clock_slew total_output_net_capacitance $load]
            set names {rise cell_rise fall cell_fall}
          }
          foreach {transition table} $names {
            if {![dict exists $tables $table]} continue
            dict set arcs [list $port $clock $kind $transition] view [lookup $view [dict get $tables $table] $axes]
          }
        }
      }
    }
  }
}

# TABLE
set channel [open [expr {[info exists ::env(VIEWS_REPORT)] ? $::env(VIEWS_REPORT) : "/dev/null"}] w]
puts $channel [format "%-24s %-5s %-6s %-5s %8s %8s %8s" port clock arc edge block view diff]
set worst {}
set counts {}
set only_block {}
set only_view {}
dict for {key entry} $arcs {
  lassign $key port clock kind transition
  set block [expr {[dict exists $entry block] ? [format %.4f [dict get $entry block]] : "-"}]
  set value [expr {[dict exists $entry view] ? [format %.4f [dict get $entry view]] : "-"}]
  set difference "-"
  if {$block eq "-"} {
    lappend only_view $key
  } elseif {$value eq "-"} {
    lappend only_block $key
  } else {
    set difference [format %.4f [expr {$value - $block}]]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port $clock $transition $block $value]
    }
    dict incr counts $kind
  }
  puts $channel [format "%-24s %-5s %-6s %-5s %8s %8s %8s" $port $clock $kind $transition $block $value $difference]
}
close $channel

# LARGEST DIFFERENCES
puts [format "%-6s %-6s %5s %-24s %-5s %-5s %8s %8s %8s" corner arc arcs port clock edge block view diff]
set largest {0.0}
foreach kind {setup hold late early} {
  if {![dict exists $worst $kind]} continue
  lassign [dict get $worst $kind] difference port clock transition block value
  puts [format "%-6s %-6s %5d %-24s %-5s %-5s %8s %8s %+8.4f" $corner $kind [dict get $counts $kind] $port $clock \
    $transition $block $value $difference]
  if {abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $kind $port $clock $transition] }
}

# VERDICTS
# The first few names of a list, for a verdict line
proc first {items} {
  if {![llength $items]} { return "" }
  set shown [join [lmap item [lrange $items 0 2] { join $item " " }] ", "]
  return " ($shown[expr {[llength $items] > 3 ? ", ..." : ""}])"
}

set view_pins [dict keys [dict get $view pins]]
set timed [lsort -unique [lmap key [dict keys $arcs] { lindex $key 0 }]]
set absent {}
set untimed {}
foreach port $signal_ports {
  if {$port ni $view_pins} { lappend absent $port }
  if {$port ni $timed} { lappend untimed $port }
}
set extra {}
foreach pin $view_pins {
  if {$pin ni $ports} { lappend extra $pin }
}
verdict [expr {![llength $absent] && ![llength $extra]}] "$corner ports: [llength $signal_ports] in the block,\
  [llength $absent] of them absent from the view[first $absent], [llength $extra] pins of the view not in the\
  block[first $extra]"
verdict [expr {![llength $only_block] && ![llength $only_view]}] "$corner arcs: [llength $only_block] of the\
  block missing from the view[first $only_block], [llength $only_view] of the view missing from the\
  block[first $only_view]"
puts "NOTE $corner ports untimed in both: [llength $untimed][first $untimed]"
set compared [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$compared} {
  lassign $largest difference kind port clock transition
  verdict [expr {abs($difference) <= $tolerance}] [format \
    "%s differences: largest %+.4f ns, %s at %s (%s, %s), over %d arcs, tolerance %.3f ns" \
    $corner $difference $kind $port $clock $transition $compared $tolerance]
} else {
  verdict 0 "$corner differences: no arc compared"
}
finish VIEWS
