# Run as: openroad -exit scripts/check_clocks.tcl, with CLOCKS_DEF (the design after the clock tree,
# or the final one) in the environment, CLOCKS_SPEF for its extracted parasitics (else they are
# estimated from placement) and CLOCKS_SDC for other constraints than the functional mode's.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs CLOCKS {CLOCKS_DEF}
source flow/settings.tcl
set_thread_count $thread_count
set sdc_file [expr {[info exists ::env(CLOCKS_SDC)] ? $::env(CLOCKS_SDC) : "constraints/alwar_ssq_func.sdc"}]

# RULES
set fanout_limit 8
set eco_fanout_limit 6

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc kind {iterm} {
  global sram_clock_pins
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return [expr {$pin in $sram_clock_pins ? "sink" : "other"}] }
  if {[string match sg13g2_slgcp* $name]} { return [expr {$pin eq "CLK" ? "gate" : "other"}] }
  if {[regexp {^sg13g2_(buf|inv)_} $name]} { return repeater }
  if {[regexp {^sg13g2_s?df} $name]} { return [expr {$pin eq "CLK" ? "sink" : "other"}] }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

guarded CLOCKS {
  # DESIGN AND CORNERS
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_views
  read_def $::env(CLOCKS_DEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_script
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCKS_SPEF)] && $::env(CLOCKS_SPEF) ne ""} {
    if {![file readable $::env(CLOCKS_SPEF)]} { error "CLOCKS_SPEF $::env(CLOCKS_SPEF) is unreadable" }
    read_spef $::env(CLOCKS_SPEF)
    puts "parasitics from $::env(CLOCKS_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CLOCK NETWORK
  # Each net from the clock ports through repeaters and clock gates, with the branch it belongs to
  # (the root gate above it, or the port) and the nearest gate above it.
  set root_names {}
  foreach prefix $root_gates {
    foreach inst [$block getInsts] {
      if {[string match "$prefix.*" [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        dict set root_names [$inst getName] $prefix
      }
    }
  }
  if {[dict size $root_names] != [llength $root_gates]} { error "found [dict size $root_names] root clock gates" }

  set network {}
  set repeaters {}
  set frontier {}
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
    dict set network [[$bterm getNet] getName] [list $port $port $port 0]
    lappend frontier [$bterm getNet]
    dict set repeaters $port 0
  }
  set sink_branch {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lassign [dict get $network [$net getName]] clock branch gate depth
      foreach load [loads_of $net] {
        set inst [$load getInst]
        switch [kind $load] {
          repeater {
            set out [output_net $inst]
            dict incr repeaters $clock
            if {$out eq "NULL"} continue
            dict set network [$out getName] [list $clock $branch $gate [expr {$depth + 1}]]
            lappend next $out
          }
          gate {
            set out [output_net $inst]
            if {$out eq "NULL"} continue
            set name [$inst getName]
            set below [expr {[dict exists $root_names $name] ? "$clock/[dict get $root_names $name]" : $branch}]
            dict set network [$out getName] [list $clock $below $name [expr {$depth + 1}]]
            lappend next $out
          }
          sink {
            dict set sink_branch "[$inst getName]/[[$load getMTerm] getName]" [list $branch $depth]
          }
        }
      }
    }
    set frontier $next
  }

  # LEAVES
  # A leaf is a clock net with a sink or a gate among its loads. It belongs to each ECO region that
  # its driver or a load stands in, grown by the reach of the clock-tree settings.
  set reach [expr {round($eco_leaf_reach * $dbu)}]
  set regions {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
      if {abs([$box getDX] - [dict get $spec width] * $dbu) < 1 && \
          abs([$box getDY] - [dict get $spec rows] * $row_height) < 1} {
        dict set regions $label [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  # A room that took spare cells lost its blockage, and its group's cells mark it.
  foreach label {arbiter lane_gate} {
    if {[dict exists $regions $label]} continue
    set box ""
    foreach inst [$block getInsts] {
      if {![string match spare_${label}_* [$inst getName]]} continue
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
          [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
      }
    }
    if {$box eq ""} continue
    lassign $box x1 y1 x2 y2
    dict set regions $label [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  if {[dict size $regions] != 2} { error "found [dict size $regions] ECO regions, expected 2" }

  set worst_trunk {0 none}
  set leaves {}
  dict for {name entry} $network {
    set net [$block findNet $name]
    set loads [loads_of $net]
    set fanout [expr {[llength $loads] + [llength [$net getBTerms]] - ([llength [$net getBTerms]] && [driver_of $net] eq "NULL")}]
    set kinds [lmap load $loads { kind $load }]
    if {"sink" ni $kinds && "gate" ni $kinds} {
      if {$fanout > [lindex $worst_trunk 0]} { set worst_trunk [list $fanout $name] }
      continue
    }
    set touched {}
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      dict for {label box} $regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { dict set touched $label 1 }
      }
    }
    dict set leaves $name [list $fanout {*}$entry [dict keys $touched]]
  }
}

# TREE
foreach clock {clk hclk} {
  set depths {}
  dict for {pin entry} $sink_branch {
    lassign $entry branch depth
    if {[string match "$clock*" $branch]} { lappend depths $depth }
  }
  set built [expr {[dict get $repeaters $clock] > 0 && [llength $depths] && [tcl::mathfunc::min {*}$depths] > 0}]
  verdict $built [format "tree %s: %d repeaters, %d sinks at depth %s to %s" $clock [dict get $repeaters $clock] \
    [llength $depths] [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : "-"}] \
    [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : "-"}]]
}

# INSERTION DELAY AND SKEW
# The slow corner takes each sink's late arrival and the fast corner its early one, rising edges.
proc arrival {pin corner} {
  get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
}
guarded CLOCKS {
  set sink_pins [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -of_objects [get_cells -filter "is_macro == 1"] -filter "name == A_CLK || name == B_CLK"]]
  set groups {}
  set unclocked 0
  foreach pin $sink_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $sink_branch $key]} { incr unclocked; continue }
    dict lappend groups [lindex [dict get $sink_branch $key] 0] $pin
    dict set pin_of $key $pin
  }
  foreach corner {slow fast} {
    foreach branch [lsort [dict keys $groups]] {
      set values {}
      foreach pin [dict get $groups $branch] { lappend values [list [arrival $pin $corner] [get_full_name $pin]] }
      set values [lsort -real -index 0 $values]
      lassign [lindex $values 0] low low_pin
      lassign [lindex $values end] high high_pin
      puts [format "latency %-4s %-15s %5d sinks  %.3f to %.3f ns  skew %.3f ns  (%s to %s)" $corner $branch \
        [llength $values] $low $high [expr {$high - $low}] $low_pin $high_pin]
    }
  }
}
verdict [expr {$unclocked == 0}] "sinks: [llength $sink_pins] registers and SRAM clock pins, $unclocked outside the clock network"

# SRAM TO DOUT REGISTERS
# The registers that a read port feeds, through at most three gates, against its own clock pin
guarded CLOCKS {
  set pairs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin $sram_clock_pins {
      set port [string index $clock_pin 0]
      set frontier {}
      foreach iterm [$inst getITerms] {
        if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
      set registers {}
      for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
          foreach load [loads_of $net] {
            set cell [$load getInst]
            if {[kind $load] eq "other" && [regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
              dict set registers "[$cell getName]/CLK" 1
            } elseif {![[$cell getMaster] isBlock] && ![regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
              set out [output_net $cell]
              if {$out ne "NULL"} { lappend next $out }
            }
          }
        }
        set frontier [lsort -unique $next]
      }
      set key "[$inst getName]/$clock_pin"
      if {![dict size $registers] || ![dict exists $pin_of $key]} continue
      lappend pairs [list $key [dict keys $registers]]
    }
  }
  if {![llength $pairs]} { error "no SRAM read port feeds a register" }
  foreach corner {slow fast} {
    set worst {0.0 - -}
    set count 0
    foreach pair $pairs {
      lassign $pair key registers
      set sram_arrival [arrival [dict get $pin_of $key] $corner]
      foreach register $registers {
        if {![dict exists $pin_of $register]} continue
        incr count
        set skew [expr {[arrival [dict get $pin_of $register] $corner] - $sram_arrival}]
        if {abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew [get_full_name [dict get $pin_of $key]] [get_full_name [dict get $pin_of $register]]]
        }
      }
    }
    puts [format "sram %-4s %d read ports, %d DOUT registers, worst register minus SRAM clock %+.3f ns (%s to %s)" \
      $corner [llength $pairs] $count {*}$worst]
  }
}

# LEAF REPORT
set table {}
set region_slots {}
foreach label [dict keys $regions] { dict set region_slots $label {} }
set over {}
set region_over {}
set region_leaves {}
dict for {name entry} $leaves {
  lassign $entry fanout clock branch gate depth touched
  set column [expr {min($fanout, $fanout_limit + 1)}]
  dict set table $gate $column [expr {[dict exists $table $gate $column] ? [dict get $table $gate $column] + 1 : 1}]
  if {$fanout > $fanout_limit} { lappend over "$name ($fanout)" }
  foreach region $touched {
    if {$fanout > $eco_fanout_limit} { dict lappend region_over $region "$name ($fanout)" }
    dict set region_slots $region $branch [expr {([dict exists $region_slots $region $branch] ? \
      [dict get $region_slots $region $branch] : 0) + $fanout_limit - $fanout}]
    dict lappend region_leaves $region $fanout
  }
}
set header [format "leaves %-30s" gate]
for {set fanout 1} {$fanout <= $fanout_limit} {incr fanout} { append header [format " %4s" f$fanout] }
puts "$header  over"
foreach gate [lsort -dictionary [dict keys $table]] {
  set line [format "leaves %-30s" $gate]
  for {set fanout 1} {$fanout <= $fanout_limit + 1} {incr fanout} {
    append line [format " %4d" [expr {[dict exists $table $gate $fanout] ? [dict get $table $gate $fanout] : 0}]]
  }
  puts $line
}

# FANOUT RULES
verdict [expr {![llength $over]}] [format "fanout leaves: %d leaves, largest %d sinks (limit %d)%s" \
  [dict size $leaves] [tcl::mathfunc::max 0 {*}[lmap entry [dict values $leaves] { lindex $entry 0 }]] \
  $fanout_limit [expr {[llength $over] ? ", over: [lrange $over 0 4]" : ""}]]
verdict [expr {[lindex $worst_trunk 0] <= $fanout_limit}] [format "fanout trunk: largest %d loads, on %s (limit %d)" \
  {*}$worst_trunk $fanout_limit]
dict for {label slots} $region_slots {
  set fanouts [expr {[dict exists $region_leaves $label] ? [dict get $region_leaves $label] : {}}]
  set text [join [lmap {branch count} $slots { format "%s %d" $branch $count }] ", "]
  set text [expr {$text eq "" ? "none" : $text}]
  if {[dict exists $region_over $label]} { append text ", over: [lrange [dict get $region_over $label] 0 4]" }
  verdict [expr {[llength $fanouts] > 0 && ![dict exists $region_over $label]}] [format \
    "eco %s: %d leaves, largest %d sinks (limit %d), free slots to %d: %s" $label [llength $fanouts] \
    [tcl::mathfunc::max 0 {*}$fanouts] $eco_fanout_limit $fanout_limit $text]
}
finish CLOCKS
