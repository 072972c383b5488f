# Worst slack, total negative slack and failing ends of each side at each corner, in ns, a line each
proc timing_summary {stage channel} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set total 0.0
      set count 0
      foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [$end slack] * 1e9}]
        incr count
      }
      set line [format "%-8s %-5s %-5s worst %8.3f  TNS %10.3f  failing %d" $stage $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
      puts $line
      if {$channel ne ""} { puts $channel $line }
    }
  }
}
