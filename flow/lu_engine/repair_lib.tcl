# ==========================================================================
# repair_lib.tcl  lu_engine procedures shared by repair, global route and ECO
# ==========================================================================

# Setup repair may swap a gate to its SLVT twin, the flavour that the
# specification gives where timing needs it. The resizer plans that move
# only while SLVT buffers are free too, so they are given back with the
# rest for setup repair alone. Slew and hold repair add LVT cells only.
proc allow_slvt {allow} {
  if {$allow} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_SL ICG*_SL DFFHQx4*_SL DFFLQ*_SL}]
  } else {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Cells present before an edit, and not resized by it, are locked while
# the placer legalises the new and resized ones, then released. The list
# comes from instance_masters before the edit.
proc legalise_new_cells {before} {
  set block  [ord::get_db_block]
  set locked {}
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Each instance's master by name, for legalise_new_cells
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
