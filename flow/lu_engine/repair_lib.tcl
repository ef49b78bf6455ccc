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

# Timing pins in the order of their names, each once. A plain lsort of the
# pin objects sorts by their addresses, which differ from run to run, so
# the delay cells took other names and places in each run: the top did not
# repeat between clean runs at the same thread count.
proc sort_pins {pins} {
  set named [dict create]
  foreach pin $pins {
    dict set named [get_full_name $pin] $pin
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

# Each instance's master by name, for legalise_new_cells
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Hold is mended at each failing input alone, in both modes, where setup
# can pay for the cell. With scan enable free the shift paths are timed
# too. Left to repair_timing, hold cells went on input port nets ahead of
# every register there (st_ready's store data registers then missed setup
# by 117 ps on the global routes). The tile's views give its outputs a
# shortest clock to output 12 to 21 ps later at FF than its routed netlist
# does (make own-model-check, run full-3), and flat timing found 50 such
# paths short by up to 10.9 ps, so paths from tile outputs keep a wider
# margin. Returns the number of cells added.
proc insert_hold_cells {margin prefix} {
  set delay_cell   HB1xp67_ASAP7_75t_L
  set delay_cost   40
  set tile_margin  [expr {$margin + 17}]
  set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
  set added 0
  foreach free {0 1} {
    if {$free} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    }
    for {set pass 0} {$pass < 4} {incr pass} {

      # Path ends go stale with the next search or edit, so their pins are
      # taken at once.
      set pins {}
      foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
          -group_path_count 2000 -endpoint_path_count 1] {
        lappend pins [get_property $path_end endpoint]
      }
      foreach path_end [find_timing_paths -path_delay min -through $tile_outputs \
          -slack_max $tile_margin -group_path_count 2000 -endpoint_path_count 1] {
        lappend pins [get_property $path_end endpoint]
      }
      if {[llength $pins] == 0} {
        break
      }
      foreach pin [sort_pins $pins] {
        if {[get_property $pin is_port]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $delay_cost} {
          puts "hold: [get_full_name $pin] keeps [format %.1f [get_property $pin slack_min]] ps,\
            setup [format %.1f $setup] ps"
          continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
          -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        incr added
      }
    }
  }
  report_worst_slack -min
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $added
}
