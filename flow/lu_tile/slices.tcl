# ==========================================================================
# slices.tcl  lu_tile bit-ordered register slices
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set plan  [file dirname $::env(OUT)]/slice_plan.csv

set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

# --------------------------------------------------------------------------
# Registers and rows by query
# --------------------------------------------------------------------------

set registers [dict create]
set pattern {^u_pe_(\d)_(\d)/(a_data_q|a_tag_q|b_data_q|b_tag_q|acc0_q|acc1_q|drain0_q|drain1_q)\\\[(\d+)\\\]$}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> pe_row pe_column register bit]} {
    dict set registers $pe_row$pe_column $register $bit $inst
  }
}

set row_orients {}
foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
  lappend row_orients [$row getOrient]
}
set top_row [expr {[llength $row_orients] - 1}]

# Rows hold the taps and endcaps already, and every slot taken is added.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# --------------------------------------------------------------------------
# Slot search
# --------------------------------------------------------------------------

# The nearest free site to the target x in the given row, searching
# outwards, so that bit order follows the pins wherever taps allow.
proc place_in_slot {inst row target_x} {
  global taken core site_width row_height row_orients plan_rows
  set width [[$inst getMaster] getWidth]
  set base  [expr {[$core xMin] + round(double($target_x - [$core xMin]) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$base + $step * $site_width}] [expr {$base - $step * $site_width}]] {
      if {$x < [$core xMin] || $x + $width > [$core xMax]} {
        continue
      }
      set free 1
      if {[dict exists $taken $row]} {
        foreach span [dict get $taken $row] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        set y [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [lindex $row_orients $row]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $row [list $x [expr {$x + $width}]]
        lappend plan_rows [list [$inst getName] $x $y]
        return
      }
    }
  }
  error "slices: no free slot for [$inst getName] near row $row"
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc slice_register {pe register bit} {
  global registers
  if {![dict exists $registers $pe $register $bit]} {
    error "slices: u_pe_[string index $pe 0]_[string index $pe 1] has no $register bit $bit"
  }
  return [dict get $registers $pe $register $bit]
}

set plan_rows {}

# --------------------------------------------------------------------------
# A slices, west and east edges
# --------------------------------------------------------------------------

# One register a row, level with its pin, hard against the edge.
for {set pe_row 0} {$pe_row < 2} {incr pe_row} {
  foreach {edge pe_column} {in 0 out 1} {
    set pe $pe_row$pe_column
    for {set bit 0} {$bit < 19} {incr bit} {
      if {$bit < 16} {
        set pin  a_${edge}_data\[[expr {16 * $pe_row + $bit}]\]
        set inst [slice_register $pe a_data_q $bit]
      } else {
        set pin  a_${edge}_tag\[[expr {3 * $pe_row + $bit - 16}]\]
        set inst [slice_register $pe a_tag_q [expr {$bit - 16}]]
      }
      lassign [pin_center $pin] pin_x pin_y
      if {$edge eq "in"} {
        set x [$core xMin]
      } else {
        set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
      }
      place_in_slot $inst [expr {($pin_y - [$core yMin]) / $row_height}] $x
    }
  }
}

# --------------------------------------------------------------------------
# B and drain slices, north and south edges
# --------------------------------------------------------------------------

# Each register sits under its pin, in as many interleaved rows as the pin
# pitch needs for a 1.35 um scan flop. The drain register that meets the pin
# sits nearest the edge, its partner behind it.
set lane_first [lindex [pin_center {d_in_data[0]}] 0]
set lane_last  [lindex [pin_center {d_in_data[31]}] 0]
set slice_rows [expr {round(1.35 * $dbu / (($lane_last - $lane_first) / 31.0))}]
puts "slices: $slice_rows interleaved rows a slice"

for {set pe_column 0} {$pe_column < 2} {incr pe_column} {
  foreach {edge pe_row first_row step} [list in 0 $top_row -1 out 1 0 1] {
    set pe $pe_row$pe_column

    for {set bit 0} {$bit < 19} {incr bit} {
      if {$bit < 16} {
        set pin  b_${edge}_data\[[expr {16 * $pe_column + $bit}]\]
        set inst [slice_register $pe b_data_q $bit]
      } else {
        set pin  b_${edge}_tag\[[expr {3 * $pe_column + $bit - 16}]\]
        set inst [slice_register $pe b_tag_q [expr {$bit - 16}]]
      }
      lassign [pin_center $pin] pin_x pin_y
      set row [expr {$first_row + $step * ($bit % $slice_rows)}]
      place_in_slot $inst $row [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    }

    if {$edge eq "in"} {
      set order {drain0_q drain1_q}
    } else {
      set order {drain1_q drain0_q}
    }
    for {set bit 0} {$bit < 32} {incr bit} {
      lassign [pin_center d_${edge}_data\[[expr {32 * $pe_column + $bit}]\]] pin_x pin_y
      foreach register $order depth [list 0 $slice_rows] {
        set inst [slice_register $pe $register $bit]
        set row  [expr {$first_row + $step * ($depth + $bit % $slice_rows)}]
        place_in_slot $inst $row [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
      }
    }
  }
}

# --------------------------------------------------------------------------
# Accumulator slices, centre of each PE
# --------------------------------------------------------------------------

# Bits keep the drain lane's x order, so that the swap with the drain
# registers runs straight, and the adders are placed around them.
for {set pe_row 0} {$pe_row < 2} {incr pe_row} {
  for {set pe_column 0} {$pe_column < 2} {incr pe_column} {
    set pe     $pe_row$pe_column
    set middle [expr {round((3 - 2 * $pe_row) * [$core dy] / 4.0 / $row_height)}]
    for {set bit 0} {$bit < 32} {incr bit} {
      lassign [pin_center d_in_data\[[expr {32 * $pe_column + $bit}]\]] pin_x pin_y
      foreach register {acc0_q acc1_q} first [list [expr {$middle + $slice_rows - 1}] [expr {$middle - 1}]] {
        set inst [slice_register $pe $register $bit]
        place_in_slot $inst [expr {$first - $bit % $slice_rows}] [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
      }
    }
  }
}

# --------------------------------------------------------------------------
# Slice plan
# --------------------------------------------------------------------------

set handle [open $plan w]
puts $handle "# slice plan of lu_tile, written by flow/lu_tile/slices.tcl (instance origin in um)"
puts $handle "instance,x,y"
foreach entry $plan_rows {
  lassign $entry name x y
  puts $handle [format "%s,%.3f,%.3f" [string map {\\ {}} $name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
puts "slices: [llength $plan_rows] registers placed in slices, plan in $plan"

write_db $::env(OUT)
