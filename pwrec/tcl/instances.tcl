# Instance masters of a database

read_db $::env(PWREC_DATABASE)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "no block in $::env(PWREC_DATABASE)"
}

set stream [open $::env(PWREC_TABLE).tmp w]
puts $stream "inst\tmaster\ttype"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $stream "[$inst getName]\t[$master getName]\t[$master getType]"
  incr count
}
close $stream
file rename -force $::env(PWREC_TABLE).tmp $::env(PWREC_TABLE)
puts "pwrec instances: $count instances"
