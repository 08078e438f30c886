# Rough synthesis of rtu_tile against ASAP7 RVT SS, for size and speed
yosys -import

set out $::env(OUT)
# Read the kit's Liberty files as they are; ABC's mapper has crashed on the
# merged library built from unpacked copies, which only the timing uses
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [concat [lsort [glob $kit/*RVT_SS*.lib.gz]] [glob $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]]
set libargs {}
foreach lib $libs {
  lappend libargs -liberty $lib
}

# Keep the flow's dont-use list
set dontuse {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

foreach lib $libs {
  read_liberty -lib $lib
}
set keep [expr {$::env(HIER) ? "--keep-hierarchy" : ""}]
read_slang -D SYNTHESIS --ignore-assertions {*}$keep --top rtu_tile {*}$::env(SRCS)
hierarchy -check -top rtu_tile

if {$::env(HIER)} {
  synth -top rtu_tile -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
} else {
  synth -flatten -top rtu_tile -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
}
opt -purge

# Name each flip-flop after its register
splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty [lindex $libs end] {*}$dontuse
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$libargs {*}$dontuse -D 1000 -constr $::env(CONSTR)
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $out.stat stat {*}$libargs
write_verilog -noattr -noexpr -nohex -nodec $out.v
