# ==========================================================================
# clock_image.tcl  Picture of the top's clock tree
# ==========================================================================

read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set scale 2.5
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc point {x y} {
  return [format "%.1f %.1f" [expr {$x * $::scale}] [expr {($::height - $y) * $::scale}]]
}

proc centre {box} {
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# --------------------------------------------------------------------------
# Outline, tiles and SRAMs
# --------------------------------------------------------------------------

set svg [file rootname $::env(OUT)].svg
set handle [open $svg w]
puts $handle [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} \
  [expr {round($width * $scale)}] [expr {round($height * $scale)}]]
puts $handle {<rect x="0" y="0" width="100%" height="100%" fill="white" stroke="black"/>}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {lu_tile fakeram7_256x256}} {
    continue
  }
  set box [$inst getBBox]
  set fill [expr {$master eq "lu_tile" ? "#e8e8e8" : "#d8e4f0"}]
  lassign [point [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x y
  puts $handle [format {<rect x="%s" y="%s" width="%.1f" height="%.1f" fill="%s" stroke="#999"/>} \
    $x $y [expr {[$box getDX] / double($dbu) * $scale}] [expr {[$box getDY] / double($dbu) * $scale}] $fill]
}

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------

# Each clock net is drawn as lines from its driver to its loads, coloured
# by branch. Nets into registers are left out, except for their count.
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads  {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      lappend loads $iterm
    }
  }
  if {$registers > 0 && [llength $loads] == 0} {
    incr leaf_nets
    continue
  }
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      continue
    }
    set from [centre [[lindex [$bterm getBPins] 0] getBBox]]
  } else {
    set from [centre [[$driver getInst] getBBox]]
  }
  set name [$net getName]
  switch -glob $name {
    clk_trunk - clknet_trunk_* - clk - clknet_delay_* { set colour black; set stroke 2.5 }
    clknet_htree_* - clknet_tile_*                    { set colour "#c00000"; set stroke 2.0 }
    clknet_sram_* - clknet_tap_sram                   { set colour "#0050c0"; set stroke 2.0 }
    clknet_tap_* - clknet_feed_* - clknet_chain_*     { set colour "#8000a0"; set stroke 1.5 }
    ring_clk*                                         { set colour "#b07000"; set stroke 1.0 }
    default                                           { set colour "#208020"; set stroke 0.8 }
  }
  foreach iterm $loads {
    set to [centre [[$iterm getInst] getBBox]]
    if {[[[$iterm getInst] getMaster] getName] in {lu_tile fakeram7_256x256}} {
      set to [centre [$iterm getBBox]]
    }
    lassign [point {*}$from] x1 y1
    lassign [point [lindex $to 0] [lindex $from 1]] x2 y2
    lassign [point {*}$to] x3 y3
    # The converter draws filled rectangles only, so each leg is one.
    foreach {xa ya xb yb} [list $x1 $y1 $x2 $y2 $x2 $y2 $x3 $y3] {
      puts $handle [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} \
        [expr {min($xa, $xb) - $stroke / 2}] [expr {min($ya, $yb) - $stroke / 2}] \
        [expr {abs($xb - $xa) + $stroke}] [expr {abs($yb - $ya) + $stroke}] $colour]
    }
  }
}
puts $handle "</svg>"
close $handle

exec convert $svg PNG24:$::env(OUT)
puts "clock image: $::env(OUT), $leaf_nets leaf nets into registers not drawn"
