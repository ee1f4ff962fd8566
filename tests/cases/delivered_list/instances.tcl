# Delivered-list case instances

read_db $::env(PWREC_DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  puts "instance\t[$inst getName]\t[[$inst getMaster] getName]"
}
