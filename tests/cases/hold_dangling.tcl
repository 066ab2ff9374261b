read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# The lowest-numbered hold buffer that drives no other hold buffer loses its output, as a
# buffer left behind by an edit would.
set chosen ""
foreach inst [$block getInsts] {
  if {![regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    continue
  }
  set feeds_hold 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set feeds_hold 1
    }
  }
  if {!$feeds_hold && ($chosen eq "" || $number < [lindex $chosen 0])} {
    set chosen [list $number $inst]
  }
}
if {$chosen eq ""} {
  puts "no hold buffer to cut off in $::env(DESIGN_DB)"
  exit 1
}
set inst [lindex $chosen 1]
[$inst findITerm Y] disconnect
write_db $::env(BAD_DB)
puts "cut off the output of [$inst getName]"
