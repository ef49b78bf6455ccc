# ==========================================================================
# scan_chains.tcl  Top scan chains stitched by placement
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Synchroniser first stages never join a chain, whatever their master.
set sync_first_stage {sync[^/.]*[/.]stage_q\\\[0\\\]$}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $sync_first_stage [$inst getName]]} {
    error "scan chains: synchroniser first stage [$inst getName] is a scan flop"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan chains: [$inst getName] is clocked from '$port', neither clk nor ring_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Flops are taken in horizontal bands from south to north, west to east in
# even bands and back in odd ones, so each link is short.
set band [expr {round(5.4 * $dbu)}]

proc serpentine {entries} {
  global band
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The core flops split at their median height into two chains of equal
# length, the south half on scan_in[8] and the north half on scan_in[9].
set core  [lsort -integer -index 2 [dict get $flops clk]]
set half  [expr {([llength $core] + 1) / 2}]
set chains [dict create \
  8  [serpentine [lrange $core 0 [expr {$half - 1}]]] \
  9  [serpentine [lrange $core $half end]] \
  10 [serpentine [dict get $flops ring_clk]]]

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# SDFH has QN only, so every link inverts. Each SI is taken off its tie
# net first, and the ties left without a load are removed afterwards.
set tie_nets [dict create]
dict for {chain order} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL drives scan_out through a port buffer from a tie, and the
  # buffer now takes the last QN.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan chains: scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  dict set tie_nets [$old getName] $old
  $input disconnect
  $input connect $previous
}

# --------------------------------------------------------------------------
# Unused ties
# --------------------------------------------------------------------------

set removed 0
dict for {name net} $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# --------------------------------------------------------------------------
# Chain report
# --------------------------------------------------------------------------

set reports build/$block_name/reports
file mkdir $reports
set handle [open $reports/scan_chains.txt w]
puts $handle "# scan chains of $top, written by flow/lu_engine/scan_chains.tcl"
puts $handle "# order 0 takes scan_in\[chain\] on SI; every later SI takes the QN of the flop before it,"
puts $handle "# and scan_out\[chain\] takes the QN of the last flop through a buffer"
puts $handle [format "%-5s  %-5s  %s" chain order instance]
dict for {chain order} $chains {
  set index 0
  foreach inst $order {
    puts $handle [format "%-5d  %-5d  %s" $chain $index [string map {\\ {}} [$inst getName]]]
    incr index
  }
  puts [format "scan chains: chain %2d, %5d flops" $chain [llength $order]]
}
close $handle
puts "scan chains: $removed tie cells removed"

write_db $::env(OUT)
