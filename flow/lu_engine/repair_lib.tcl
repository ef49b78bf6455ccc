# ==========================================================================
# repair_lib.tcl  lu_engine procedures shared by repair, global route and ECO
# ==========================================================================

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
