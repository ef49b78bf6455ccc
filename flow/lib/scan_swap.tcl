# ==========================================================================
# scan_swap.tcl  Swap flops for scan flops by odb
# ==========================================================================

set db           [ord::get_db]
set block        [ord::get_db_block]
set scan_en_net  [[$block findBTerm scan_en] getNet]
set tie_master   [$db findMaster TIELOx1_ASAP7_75t_L]

# First stages of synchronisers sample a foreign clock and never join a
# chain, so they stay plain flops.
set sync_first_stage {sync[^/.]*[/.]stage_q\\\[0\\\]$}

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------

set swapped  0
set kept     {}
set tie_nets [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_first_stage $name]} {
    lappend kept $name
    continue
  }

  # swapMaster needs equal pin lists, so the scan flop is a new instance of
  # the same name on the same nets.
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    odb::dbITerm_connect [$inst findITerm $pin] $net
  }
  odb::dbITerm_connect [$inst findITerm SE] $scan_en_net

  # One tie cell for every 16 flops of a register word, or of the single
  # flops of one block, holds SI low until the chains are stitched. Tie nets
  # are constants, which repairs skip, so their fanout is kept small here.
  if {![regexp {^(.*)\\\[\d+\\\]$} $name -> owner]} {
    regsub {[/.][^/.]*$} $name {} owner
  }
  dict incr tie_loads $owner
  set group [string map {\\ {}} $owner]_si_tie_[expr {([dict get $tie_loads $owner] - 1) / 16}]
  if {![dict exists $tie_nets $group]} {
    set tie_name  $group
    set tie       [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net   [odb::dbNet_create $block ${tie_name}_net]
    odb::dbITerm_connect [$tie findITerm L] $tie_net
    dict set tie_nets $group $tie_net
  }
  odb::dbITerm_connect [$inst findITerm SI] [dict get $tie_nets $group]
  incr swapped
}

# --------------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en_net} {
    error "scan swap: clock gate [$inst getName] has its SE off scan_en"
  }
}

puts "scan swap: $swapped flops swapped, [dict size $tie_nets] SI tie cells,\
  $gates clock gates on scan_en"
puts "scan swap: [llength $kept] synchroniser first stages kept: $kept"
