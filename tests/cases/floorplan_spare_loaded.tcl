# Placed design with a spare gate driving a functional load

# Move one input of a logic cell onto the output of a spare NAND2, so that the floorplan check must find the
# spare in use
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_c00_nand2]
if {$spare eq "NULL"} {
  puts "case: the design holds no spare_c00_nand2"
  exit 2
}
set load ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} continue
  set load [$inst findITerm A]
  break
}
$spare setDoNotTouch 0
set net [odb::dbNet_create $block spare_case_load]
[$spare findITerm Y] connect $net
$load disconnect
$load connect $net
write_db $::env(CASE_DB)
puts "case: [[$load getInst] getName]/A now reads spare_c00_nand2/Y"
