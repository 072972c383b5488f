# Run as: openroad -exit scripts/report_channels.tcl, with CHANNELS_DEF (a layout with its power
# grid, such as pdn.def) and CHANNELS_REPORT in the environment.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs CHANNELS {CHANNELS_DEF}
source flow/settings.tcl

guarded CHANNELS {
  read_views
  read_def $::env(CHANNELS_DEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set report [open $::env(CHANNELS_REPORT) w]

  # MACRO COLUMNS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set macros [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $macros]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  puts $report "macro columns, north to south"
  foreach inst $macros {
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] in {MX R180}}]
    set dout {A 0 B 0}
    foreach pin [$inst getITerms] {
      if {[regexp {^([AB])_DOUT} [[$pin getMTerm] getName] -> port] && [$pin getNet] ne "NULL"} { dict incr dout $port }
    }
    puts $report [format "  %-14s %-4s %-5s x %8.2f to %8.2f  y %8.2f to %8.2f  pins %-4s DOUT used A %2d B %2d" \
      [$inst getName] [expr {[$box xMin] < $middle ? "west" : "east"}] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
      [expr {$pins_up ? "up" : "down"}] [dict get $dout A] [dict get $dout B]]
  }

  # CHANNELS
  # Each channel between a bank with its pins up and the bank above it with its pins down, and
  # its tracks less the grid's share of its area: horizontal layers across its height, vertical
  # layers along its length.
  puts $report "channels: tracks left by the grid of all tracks, horizontal layers across the height, vertical along the length"
  lassign $track_pitch pitch_x pitch_y
  foreach lower $macros {
    if {[$lower getOrient] ni {MX R180}} continue
    set lower_box [$lower getBBox]
    set upper ""
    foreach other $macros {
      set box [$other getBBox]
      if {[$box yMin] <= [$lower_box yMax] || [$other getOrient] in {MX R180}} continue
      if {([$box xMin] < $middle) != ([$lower_box xMin] < $middle)} continue
      if {$upper eq "" || [$box yMin] < [[$upper getBBox] yMin]} { set upper $other }
    }
    if {$upper eq ""} continue
    set y1 [$lower_box yMax]
    set y2 [[$upper getBBox] yMin]
    set west [expr {[$lower_box xMin] < $middle}]
    set mouth [expr {$west ? min([$lower_box xMax], [[$upper getBBox] xMax]) : max([$lower_box xMin], [[$upper getBBox] xMin])}]
    set bits 0
    foreach inst [list $lower $upper] {
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} { incr bits }
      }
    }
    set line [format "  %-12s to %-12s %6.2f um, %3d signal pins:" [$lower getName] [$upper getName] \
      [microns [expr {$y2 - $y1}]] $bits]
    set outer [expr {$west ? max([$lower_box xMin], [[$upper getBBox] xMin]) : min([$lower_box xMax], [[$upper getBBox] xMax])}]
    set x1 [expr {min($outer, $mouth)}]
    set x2 [expr {max($outer, $mouth)}]
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
      set layer [$tech findLayer $layer_name]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set all [expr {int([microns [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]] / ($vertical ? $pitch_x : $pitch_y))}]
      set covered 0.0
      foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
          foreach shape [$wire getWires] {
            if {[$shape isVia]} {
              set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
              if {$layer ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
            } elseif {[$shape getTechLayer] ne $layer} {
              continue
            }
            set width [expr {min([$shape xMax], $x2) - max([$shape xMin], $x1)}]
            set height [expr {min([$shape yMax], $y2) - max([$shape yMin], $y1)}]
            if {$width > 0 && $height > 0} { set covered [expr {$covered + double($width) * $height}] }
          }
        }
      }
      append line [format " %s %d/%d" $layer_name [expr {int($all * (1.0 - $covered / $area))}] $all]
    }
    puts $report $line
  }

  # LANE ROOM
  # The spine between the columns' halos, north of the south band
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  set south [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $middle} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    set south [expr {min($south, [$box yMin])}]
  }
  set width [expr {[microns [expr {$east_edge - $west_edge}]] - 2 * $full_halo}]
  set height [microns [expr {[$core yMax] - $south}]]
  puts $report [format "lane room %.2f x %.2f um (%.0f um2) between the columns' halos, south band %.2f um" \
    $width $height [expr {$width * $height}] [microns [expr {$south - [$core yMin]}]]]
  close $report
  puts [read [open $::env(CHANNELS_REPORT)]]
}
