# Flat synthesis for the slow corner
yosys -import

set top $::env(DESIGN_NAME)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Read cells and macros as black boxes
set libs [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Take the file list from design.json in compile order
set design_json $::env(DESIGN_JSON)
set files [exec jq -r {.files[]} $design_json]
set include_dirs [exec jq -r {.inc[]?} $design_json]

# Override the exchange count in a run-time copy of the package, because slang's -G reaches only top-level parameters
if {[info exists ::env(EXCHANGES)] && $::env(EXCHANGES) ne ""} {
  if {![string is integer -strict $::env(EXCHANGES)] || $::env(EXCHANGES) <= 0} { error "EXCHANGES must be a positive count" }
  set package [lsearch -inline -glob $files */galley_pkg.sv]
  if {$package eq ""} { error "EXCHANGES is set but design.json lists no galley_pkg.sv" }
  set handle [open $package]
  set text [read $handle]
  close $handle
  set count [regsub {(parameter\s+int\s+EXCHANGES\s*=\s*)\d+} $text "\\1$::env(EXCHANGES)" text]
  if {$count != 1} { error "found $count definitions of EXCHANGES in $package, expected one" }
  set patched $build/galley_pkg.sv
  set handle [open $patched w]
  puts -nonewline $handle $text
  close $handle
  set files [lreplace $files [lsearch -exact $files $package] [lsearch -exact $files $package] $patched]
  puts "synth: EXCHANGES = $::env(EXCHANGES) from $patched"
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach dir $include_dirs { lappend slang_args -I $dir }
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Keep every SRAM even where its read data is not used yet
setattr -set keep 1 t:RM_IHPSG13_*

# Elaborate, flatten and map to gates, leaving ABC for later
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name each flip-flop after the register it holds
splitnets
yosys rename -wire t:\$_*DFF*_
opt -purge

# Map flip-flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt

# Map logic for delay; the area script maps for delay and gave faster logic on this kit
set period_ps [expr {round([exec jq -r {[.clocks[] | .period_ns] | min} $design_json] * 1000)}]
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
setundef -zero
abc -script $::env(ABC_SCRIPT) -liberty $::env(SLOW_LIB) {*}$dont_use -constr $constraints -D $period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $::env(SLOW_LIB) {*}[concat {*}[lmap lib $::env(MACRO_SLOW_LIBS) {list -liberty $lib}]]

# Count cells with and without the buffers that ABC inserts
proc count_cells {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"]]
}
set total [count_cells [list t:sg13g2_* t:RM_IHPSG13_*]]
set buffers [count_cells [list t:sg13g2_buf_*]]
set ties [count_cells [list t:sg13g2_tiehi t:sg13g2_tielo]]
set flops [count_cells [list t:sg13g2_dfrbp* t:sg13g2_sdf* t:sg13g2_dl*]]
set gates [count_cells [list t:sg13g2_slgcp_1 t:sg13g2_lgcp_1]]
set macros [count_cells [list t:RM_IHPSG13_*]]
set handle [open $reports/synth_cells.txt w]
foreach {label value} [list cells $total buffers $buffers ties $ties cells_without_buffers_and_ties [expr {$total - $buffers - $ties}] \
    registers_and_latches $flops clock_gates $gates macros $macros] {
  puts $handle [format "%-32s %8d" $label $value]
  puts [format "synth: %-32s %8d" $label $value]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
