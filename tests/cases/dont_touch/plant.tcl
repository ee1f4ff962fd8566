# Extra segment on a net's wire

source [file join [file dirname [info script]] .. .. .. pwrec tcl dont_touch.tcl]
read_db $::env(PWREC_DATABASE)
set block [ord::get_db_block]
set net [$block findNet $::env(PWREC_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "plant: net $::env(PWREC_NET) has no wire"
  exit 1
}

# Extend the first segment by 0.2 um beyond its end
set segment ""
foreach shape [dont_touch::shapes $net] {
  if {[lindex $shape 1] ne "via"} {
    set segment $shape
    break
  }
}
lassign $segment - layer_name x1 y1 x2 y2
set layer [[[ord::get_db] getTech] findLayer $layer_name]
if {$x2 - $x1 >= $y2 - $y1} {
  set y [expr {($y1 + $y2) / 2}]
  set x [expr {$x2 - ($y2 - $y1) / 2}]
  set end [list [expr {$x + 200}] $y]
} else {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {$y2 - ($x2 - $x1) / 2}]
  set end [list $x [expr {$y + 200}]]
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint {*}$end
$encoder end
write_db $::env(PWREC_PLANTED)
puts "plant: $layer_name segment from $x $y to $end on [$net getName]"
