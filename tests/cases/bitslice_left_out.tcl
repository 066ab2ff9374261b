read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# One multiplicand register of the decode stage is unfixed and moved 37 rows (10 um) north,
# as the placer would leave a register that the bit-slice script had skipped.
set register ""
foreach inst [$block getInsts] {
  if {[regexp {^u_decode\.edge_a_q\\\[5\\\]} [$inst getName]]} {
    set register $inst
  }
}
if {$register eq ""} {
  puts "no register u_decode.edge_a_q\[5\] in $::env(DESIGN_DB)"
  exit 1
}
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation $x [expr {$y + 37 * [[$register getMaster] getHeight]}]
write_db $::env(BAD_DB)

# The placement table loses its line.
set name [$register getName]
set table [open $::env(BITSLICE_TABLE)]
set bad_table [open $::env(BAD_TABLE) w]
set dropped 0
while {[gets $table line] >= 0} {
  if {[lindex [split $line \t] 0] eq $name} {
    incr dropped
  } else {
    puts $bad_table $line
  }
}
close $table
close $bad_table
if {$dropped != 1} {
  puts "$name stands $dropped times in $::env(BITSLICE_TABLE)"
  exit 1
}
puts "left out $name"
