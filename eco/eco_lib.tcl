# ==========================================================================
# eco_lib.tcl  Procedures shared by the change's OpenROAD steps
# ==========================================================================

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# Bus bits are stored with escaped brackets.
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the base"
}

proc eco_iterm {pin} {
  set cut  [string last / $pin]
  set inst [eco_inst [string range $pin 0 [expr {$cut - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin in the base"
  }
  return $iterm
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# --------------------------------------------------------------------------
# Splice description
# --------------------------------------------------------------------------

proc read_splice {path} {
  set splice [dict create input {} output {} flop {}]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      input   { dict lappend splice input [lrange $words 1 2] }
      output  { dict lappend splice output [lrange $words 1 3] }
      flop    { dict lappend splice flop [lrange $words 1 3] }
      default { error "eco: unread line in $path: $line" }
    }
  }
  close $handle
  return $splice
}

# --------------------------------------------------------------------------
# Fan-in
# --------------------------------------------------------------------------

# Instances of the combinational fan-in of a pin, up to the registers and
# ports, at most depth levels deep.
proc eco_fanin {iterm depth} {
  set found {}
  set front [list $iterm]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $found [$inst getName]] || [eco_sequential $inst]} {
          continue
        }
        dict set found [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc eco_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# A routed base is timed on its own SPEF, one read for each corner. A base
# without one (a placed stage) is timed on placement estimates.
proc eco_parasitics {spef} {
  if {$spef ne "" && [file exists $spef]} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    return spef
  }
  estimate_parasitics -placement
  return estimates
}

proc eco_read_constraints {} {
  set spef [file rootname $::env(DB_IN)].spef
  if {[file exists $spef]} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_func
  return [eco_parasitics $spef]
}

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------

proc eco_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [eco_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The loads of an output's base net that move to the cone: those in the
# fan-in of the named pin, never a scan input, and none that also feeds the
# driver's own register.
proc eco_moved_loads {driver_pin fanin_pin} {
  set driver  [eco_iterm $driver_pin]
  set target  [eco_fanin [eco_iterm $fanin_pin] 8]
  set own     {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      set own [eco_fanin $iterm 8]
    }
  }
  set moved {}
  foreach load [[$driver getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set name [[$load getInst] getName]
    if {[dict exists $target $name] && [dict exists $own $name]} {
      error "eco: [eco_pin_name $load] feeds both $fanin_pin and the driver's own register"
    }
    if {[dict exists $target $name]} {
      lappend moved $load
    }
  }
  if {[llength $moved] == 0} {
    error "eco: no load of $driver_pin lies in the fan-in of $fanin_pin"
  }
  return $moved
}
