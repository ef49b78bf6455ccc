# ==========================================================================
# hold_report.tcl  Hold cells of the top counted by cause
# ==========================================================================

read_db $::env(DB_IN)

set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^(hold|hold_port_|eco_hold_|eco_sram_hold_|route_hold_|clean_hold_)[0-9]+$} [$inst getName]]
}

proc kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  switch -glob $master {
    fakeram7_256x256 { return sram }
    lu_tile          { return tile }
    SDFH*            { return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}] }
    default          { return logic }
  }
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# Each chain of hold cells is followed back to its driver and forward to
# its loads, and counted once by the kinds at its two ends.
array set counts {}
set seen {}
foreach inst [$block getInsts] {
  if {![is_hold $inst] || [dict exists $seen [$inst getName]]} {
    continue
  }

  # back to the first driver that is no hold cell
  set head $inst
  while {1} {
    set net [[$head findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_hold [$driver getInst]]} {
      break
    }
    set head [$driver getInst]
  }
  if {$driver eq ""} {
    set source port
  } else {
    set source [kind $driver]
  }

  # forward through every hold cell behind the head
  set chain  [list $head]
  set sinks  {}
  set cells  0
  while {[llength $chain] > 0} {
    set next {}
    foreach cell $chain {
      incr cells
      dict set seen [$cell getName] 1
      set output [[$cell findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend sinks [kind $iterm]
        }
      }
      if {[llength [$output getBTerms]] > 0} {
        lappend sinks port
      }
    }
    set chain $next
  }

  if {[string match hold_port_* [$head getName]]} {
    set cause "input ports"
  } elseif {"sram" in $sinks} {
    set cause "SRAM inputs"
  } elseif {[lsort -unique $sinks] eq "scan"} {
    set cause "scan shift paths"
  } elseif {$source eq "tile" && "tile" in $sinks} {
    set cause "tile hops"
  } elseif {"tile" in $sinks} {
    set cause "tile inputs from the top"
  } elseif {$source eq "tile"} {
    set cause "tile outputs into the top"
  } elseif {$source eq "sram"} {
    set cause "SRAM outputs"
  } else {
    set cause "other top paths"
  }
  incr counts($cause) $cells
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set total 0
set handle [open $::env(OUT) w]
puts $handle "# written by flow/lu_engine/hold_report.tcl from [file tail $::env(DB_IN)]"
puts $handle [format "%-28s %6s" cause cells]
foreach cause [lsort [array names counts]] {
  puts $handle [format "%-28s %6d" $cause $counts($cause)]
  incr total $counts($cause)
}
puts $handle [format "%-28s %6d" total $total]
close $handle
puts "hold report: $total hold cells, [array size counts] causes, in $::env(OUT)"
