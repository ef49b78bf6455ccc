# ==========================================================================
# clock.tcl  lu_engine clock trees for clk and ring_clk
# ==========================================================================

source flow/lib/corners.tcl
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Tile insertion delay
# --------------------------------------------------------------------------

# The tree builder takes the macro insertion delay from the tile's Liberty
# view, so the top registers that meet a tile land at the tile pin arrival
# plus the tile's own insertion. The figure is printed for the record.
set view [dict get [lindex $macros 0] lib_SS]
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} \
        $text -> tile_insertion]} {
  error "clock: $view gives no max_clock_tree_path for clk"
}
puts [format "clock: tile insertion delay %.1f ps at SS, from %s" $tile_insertion $view]

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, clocked
# well before the registers that feed them. Their pins are taken off the
# net here and joined to the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}]

# Both clocks get a tree of their own from the SDC.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -balance_levels \
  -repair_clock_nets

# --------------------------------------------------------------------------
# SRAM clock pins on the register tree
# --------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the leaf of the register nearest that pin. Hung on the leaf net
# itself, the pin lay 90 to 135 um away and its slew reached 460 ps.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend leaves $iterm
        } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set best {}
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set leaf_box [[$leaf getInst] getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no register on the tree of [$root getName] for [$inst getName]"
  }

  set leaf_buffer [net_driver [$best getNet]]
  set source [[$leaf_buffer findITerm A] getNet]
  regexp {u_bank_(\d)} [$inst getName] -> bank
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$bank]
  set net    [odb::dbNet_create $block clknet_sram_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth] - round(2.0 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s from %s through %s" [$inst getName] [$source getName] [$buffer getName]]
}

detailed_placement
check_placement

# Buffers added here need their supply pins joined to the grid.
global_connect

write_db $::env(OUT)
