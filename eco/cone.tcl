# ==========================================================================
# cone.tcl  Yosys mapping of a change's cone onto spare kinds
# ==========================================================================

yosys -import

set liberty $::env(LIBERTY)
set netlist $::env(OUT)

read_liberty -lib $liberty
read_slang --top $::env(TOP) $::env(CONE)
hierarchy -check -top $::env(TOP)
synth -top $::env(TOP) -flatten -noabc
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Flops
# The kit's scan flop has no next-state function that dfflibmap can read,
# so plain flops map to DFFHQNx1 and become its scan twin after mapping.
dfflibmap -liberty $liberty -dont_use SDFH*
opt

# Gates
# Spares are counted rather than timed, so the mapping is for area.
abc -liberty $liberty -dont_use SDFH* -script "+strash;dch,-f;map,-a;topo"
opt_clean -purge
chtype -map DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L

tee -o [file rootname $netlist].stat.txt stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
