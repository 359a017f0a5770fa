# Small scan case for the ATPG checks
yosys -import

set out $::env(SMALL_CASE_OUT)
set lib $::env(SMALL_CASE_LIB)
set top header_parser

# Read the cells as black boxes and the unit with its package
read_liberty -lib $lib
read_slang -D SYNTHESIS --ignore-assertions --top $top rtl/galley_pkg.sv rtl/clock_gate.sv rtl/header_parser.sv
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
