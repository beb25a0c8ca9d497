# ==============================================================================
# handoff_read.tcl    Shared procedures of the hand-off read-back
# ==============================================================================

set failures 0

proc result { ok item detail } {
  puts [format "%-4s  %-20s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  if { !$ok } { incr ::failures }
}

proc finish {} {
  exit [expr { $::failures > 0 }]
}

# Port bits of the top module, bus members expanded
proc netlist_ports { netlist_file } {
  set stream [open $netlist_file]
  set ports {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line \
            -> high low name] } {
      if { $high == "" } {
        lappend ports $name
      } else {
        for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif { [regexp {^\s*endmodule} $line] } {
      break
    }
  }
  close $stream
  return [lsort $ports]
}

proc listed { items { shown 6 } } {
  set text [join [lrange $items 0 [expr { $shown - 1 }]] ", "]
  if { [llength $items] > $shown } { append text " and [expr { [llength $items] - $shown }] more" }
  return $text
}
