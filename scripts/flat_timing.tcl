# ==========================================================================
# flat_timing.tcl  Engine timed flat with every tile copy
# ==========================================================================

# Run by scripts/flat_timing.py in sta, one corner and one mode a session.
# The caller reads the lines that start with "flat timing:".

set corner    $::env(CORNER)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------

# The kit releases named here are the ones that sign-off reads. FF ships a
# second SIMPLE release beside them.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}

# The SRAM has a typical view only, which the SDC derates.
read_liberty $lib_dir/fakeram7_256x256.lib
puts "flat timing: libraries read"

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------

# No Liberty view of the tile is read, so each copy links to its netlist.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design lu_engine

set tiles [lsort [lmap cell [get_cells -quiet u_tile_*_*] {get_full_name $cell}]]
puts "flat timing: tiles [llength $tiles]"
if {[llength $tiles] != 16} {
  error "flat timing: [llength $tiles] tile instances, 16 expected"
}

read_spef $::env(ENGINE_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Drivers without parasitics, less the floating ones (dummy clock loads),
# which have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "flat timing: unannotated driver $name is not a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "flat timing: unannotated [llength $unannotated]"
foreach name $unannotated {
  puts "flat timing: unannotated driver $name"
}
puts "flat timing: parasitics read"

# --------------------------------------------------------------------------
# Constraints of the mode
# --------------------------------------------------------------------------

# The SDC propagates the clocks and takes its port reference from the
# built tree once this is set. A placed block has no tree yet and is timed
# with ideal clocks.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
puts "flat timing: clocks $::env(CLOCKS)"
puts "flat timing: reading constraints"
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
  puts "flat timing: planted $::env(EXTRA)"
  source $::env(EXTRA)
}
puts "flat timing: constraints read"

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $::env(WORK)/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $::env(WORK)/hold.rpt

puts [format "flat timing: figure setup_wns_ps %.2f" [worst_slack -max]]
puts [format "flat timing: figure setup_tns_ps %.2f" [total_negative_slack -max]]
puts [format "flat timing: figure hold_wns_ps %.2f" [worst_slack -min]]
puts [format "flat timing: figure hold_tns_ps %.2f" [total_negative_slack -min]]

# The worst setup and hold endpoints with the tile they sit in, so that a
# miss inside a copy is told apart from one at the top.
foreach side {max min} {
  set handle [open $::env(WORK)/endpoints_$side.rpt w]
  puts $handle [format "%-10s  %-40s  %s" slack_ps startpoint endpoint]
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  set ends [lsort -real -index 0 $ends]
  if {[llength $ends]} {
    puts "flat timing: worst_endpoint $side [lindex $ends 0 2]"
  }
  foreach entry $ends {
    puts $handle [format "%10.2f  %-40s  %s" {*}$entry]
  }
  close $handle
}
puts "flat timing: slack reported"

# --------------------------------------------------------------------------
# Clock arrival at the tile registers
# --------------------------------------------------------------------------

# Late rising arrival of the clock at a register pin, in ps. Only clock
# tags are taken, since a data arrival can reach the pin of a register
# behind a clock gate.
proc clock_arrival {pin} {
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$late eq "" || $arrival > $late} {
        set late $arrival
      }
    }
  }
  $paths finish
  return $late
}

# Every flop of each copy is written, from the registers that timing finds
# under the copy's instance, so that the spread inside a tile covers the
# whole tile. Slice registers are marked by name, and port registers as the
# far ends of the paths through each copy's pins. Those through the operand
# and drain buses are the hop registers, for the spread across tiles.
if {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS) ne ""} {
  set slice {^u_pe_\d_\d/(a_data_q|a_tag_q|b_data_q|b_tag_q|acc0_q|acc1_q|drain0_q|drain1_q)\[\d+\]$}
  set registers [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {[regexp {^(u_tile_\d+_\d+)/} $name -> tile]} {
      dict lappend registers $tile $cell
    }
  }
  set handle [open $::env(ARRIVALS) w]
  puts $handle "tile,register,slice,port,hop,arrival_ps"
  foreach tile $tiles {
    set inputs  [get_pins "$tile/a_in_* $tile/b_in_* $tile/d_in_*"]
    set outputs [get_pins "$tile/a_out_* $tile/b_out_* $tile/d_out_*"]
    if {[llength $inputs] != 140 || [llength $outputs] != 140} {
      error "flat timing: $tile has [llength $inputs] bus inputs and [llength $outputs] bus outputs, 140 each expected"
    }
    set hop [dict create]
    foreach path_end [find_timing_paths -through $inputs -group_path_count 10000 -endpoint_path_count 1 \
                        -unique_paths_to_endpoint] {
      dict set hop [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
    }
    foreach path_end [find_timing_paths -through $outputs -group_path_count 10000 -endpoint_path_count 1] {
      dict set hop [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
    }
    set port $hop
    foreach path_end [find_timing_paths -through [get_pins "$tile/col_ctrl* $tile/rst"] -group_path_count 10000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set port [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
    }

    # Every register of the copy must be a flop with a CLK pin, and the
    # flops found by cell name must be the same number.
    set cells [expr {[dict exists $registers $tile] ? [dict get $registers $tile] : {}}]
    set by_name [expr {[llength [get_cells -quiet -filter "ref_name =~ DFF*" $tile/*]] +
                       [llength [get_cells -quiet -filter "ref_name =~ SDF*" $tile/*]]}]
    if {[llength $cells] == 0 || [llength $cells] != $by_name} {
      error "flat timing: timing finds [llength $cells] registers in $tile and its cell names $by_name flops"
    }
    set count 0
    foreach cell $cells {
      set name     [get_full_name $cell]
      set local    [string range $name [string length $tile/] end]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        error "flat timing: $name is a [get_property $cell ref_name], not a flop"
      }
      set in_slice [regexp $slice $local]
      set on_port  [dict exists $port $name]
      set on_hop   [dict exists $hop $name]
      set clock_pin {}
      foreach pin [get_pins -of_objects $cell] {
        if {[string match */CLK [get_full_name $pin]]} {
          set clock_pin $pin
        }
      }
      if {$clock_pin eq ""} {
        error "flat timing: $name has no CLK pin"
      }
      set arrival [clock_arrival $clock_pin]
      if {$arrival eq ""} {
        error "flat timing: no propagated clock reaches $name/CLK"
      }
      puts $handle [format "%s,%s,%d,%d,%d,%.2f" $tile $local $in_slice $on_port $on_hop $arrival]
      incr count
    }
    puts "flat timing: arrivals $tile [dict size $hop] hop [dict size $port] port $count registers"
  }
  close $handle
  puts "flat timing: arrivals written"
}

puts "flat timing: done"
