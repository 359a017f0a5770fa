# Small scan case for the ATPG checks
yosys -import

set out $::env(SMALL_CASE_OUT)
set lib $::env(SMALL_CASE_LIB)
set top [expr {[info exists ::env(SMALL_CASE_TOP)] ? $::env(SMALL_CASE_TOP) : "header_parser"}]
set sources [expr {[info exists ::env(SMALL_CASE_SOURCES)] ? $::env(SMALL_CASE_SOURCES) : "rtl/header_parser.sv"}]

# Read the cells as black boxes and the unit with its package
read_liberty -lib $lib
read_slang -D SYNTHESIS --ignore-assertions --top $top rtl/galley_pkg.sv rtl/clock_gate.sv {*}$sources
hierarchy -check -top $top

# Map to gates, naming each flip-flop after its register
synth -top $top -flatten
splitnets
yosys rename -wire t:\$_*DFF*_
opt -purge
dfflibmap -liberty $lib
abc -liberty $lib
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped
tee -o $out/synth_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
