# Placed design with one standard cell's supply pin disconnected

# Open the placed design
source [file join [file dirname [info script]] ../../flow/lib/setup.tcl]
read_db $::env(CHECK_DB)

# Find the first standard cell's power pin
set pin {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} { set pin $iterm; break }
  }
  if {$pin ne {}} break
}

# Disconnect it from VDD
$pin disconnect

# Save the damaged copy
write_db $::env(CASE_DB)
puts "case: disconnected [[$pin getInst] getName]/[[$pin getMTerm] getName]"
