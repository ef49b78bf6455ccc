# ==========================================================================
# synth.tcl  Yosys synthesis to ASAP7 cells
# ==========================================================================

yosys -import

set block_name $::env(BLOCK)
set netlist    $::env(OUT)
set reports    [file dirname $netlist]/reports
set blackboxes {}
set macros     {}
source flow/$block_name/config.tcl

# --------------------------------------------------------------------------
# Cell libraries
# --------------------------------------------------------------------------

# LVT is the base flavour and gives the flops and tie cells. SLVT joins the
# combinational mapping only.
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set comb_libs {}
foreach vt $synth_vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend comb_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
set all_libs [concat $comb_libs [list $seq_lib]]

# Weak xp cells and scan flops stay out of mapping, as in the kit's flow.
# DFFHQx4 has no scan twin, so flops must land on DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Macros stay black boxes, from their Liberty unless their RTL is read as one.
foreach macro $macros {
  if {[dict get $macro name] ni $blackboxes} {
    read_liberty -overwrite -setattr liberty_cell -lib [dict get $macro lib]
  }
}

# --------------------------------------------------------------------------
# Elaboration
# --------------------------------------------------------------------------

set slang_args [list --top $top --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)

# Initial values have no meaning in silicon, and a memory that keeps one
# is left unmapped.
setattr -unset init
hierarchy -check -top $top

# Kept modules
# slang names each elaborated copy module$path, so the patterns match every copy.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------

synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names
splitnets
yosys rename -wire -move-to-cell t:*DFF*

opt -purge

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

set constraints [file dirname $netlist]/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set lib_args {}
foreach lib $all_libs {
  lappend lib_args -liberty $lib
}
abc -D $abc_delay -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# --------------------------------------------------------------------------
# Checks and netlist
# --------------------------------------------------------------------------

file mkdir $reports
tee -o $reports/1_synth_check.txt check -assert -mapped
tee -o $reports/1_synth_stat.txt stat -top $top {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
