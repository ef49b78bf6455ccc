# ==========================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ==========================================================================

source flow/lib/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# First stages of synchronisers must never end a chain.
set sync_first_stage {sync[^/.]*[/.]stage_q\\\[0\\\]$}

# --------------------------------------------------------------------------
# Scan flops and chain ports
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan stitch: $chains chains for [llength $flops] scan flops"
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# The core is cut into vertical strips of equal flop count, chain 0 to the
# west. Each strip is walked north to south in bands of eight rows, its
# flops running alternately away from and back to the middle of the die,
# where the chain ports sit.
set band_height [expr {8 * round(0.27 * $dbu)}]
set by_x        [lsort -integer -index 1 $flops]
set orders      {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $chains}]
  set last  [expr {($chain + 1) * [llength $by_x] / $chains - 1}]
  set bands [dict create]
  foreach flop [lrange $by_x $first $last] {
    dict lappend bands [expr {([$core yMax] - [lindex $flop 2]) / $band_height}] $flop
  }

  set outward [expr {2 * $chain < $chains - 1 ? "-decreasing" : "-increasing"}]
  set inward  [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]
  set order   {}
  set step    0
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$step % 2 ? $inward : $outward}]
    foreach flop [lsort -integer $direction -index 1 [dict get $bands $band]] {
      lappend order [lindex $flop 0]
    }
    incr step
  }

  # A synchroniser first stage at the end trades places with the flop ahead.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp $sync_first_stage [[lindex $order $end] getName]]} {
    set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
    incr end -1
  }
  if {[regexp $sync_first_stage [[lindex $order end] getName]]} {
    error "scan stitch: chain $chain can only end on a synchroniser first stage"
  }
  lappend orders $order
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# SDFH has QN only, so each flop shifts in the inverse of the one before it.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $output connect $net
  }
  return $net
}

set wire_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order    [lindex $orders $chain]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set length   0
  set last_x   {}
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net $inst]

    lassign [$inst getLocation] x y
    if {$last_x ne ""} {
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  # The port keeps the buffer that drove its constant, which now takes the
  # last flop instead.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver  ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  lappend wire_lengths [expr {double($length) / $dbu}]
}

# --------------------------------------------------------------------------
# Unused tie cells
# --------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# --------------------------------------------------------------------------
# Chain report
# --------------------------------------------------------------------------

set handle [open $reports/scan_chains.txt w]
puts $handle "# scan chains of $top, written by flow/lib/scan_stitch.tcl"
puts $handle "# order 0 takes scan_in\[chain\] on SI; every later SI takes the QN of the flop before it,"
puts $handle "# and scan_out\[chain\] takes the QN of the last flop through a buffer"
puts $handle [format "%-5s  %-5s  %s" chain order instance]
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach inst [lindex $orders $chain] {
    puts $handle [format "%-5d  %-5d  %s" $chain $position [string map {\\ {}} [$inst getName]]]
    incr position
  }
}
close $handle

for {set chain 0} {$chain < $chains} {incr chain} {
  puts [format "scan stitch: chain %d, %d flops, %.0f um from flop to flop" \
    $chain [llength [lindex $orders $chain]] [lindex $wire_lengths $chain]]
}
puts "scan stitch: $removed tie cells removed, chains in $reports/scan_chains.txt"

write_db $::env(OUT)
