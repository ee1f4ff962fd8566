# Cell to downsize next to a net

source [file join [file dirname [info script]] .. .. .. pwrec tcl dont_touch.tcl]
read_db $::env(PWREC_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set net [$block findNet $::env(PWREC_NET)]
if {$net eq "NULL"} {
  puts "pick: no net $::env(PWREC_NET)"
  exit 1
}

# Take the net's shapes as boxes
set boxes {}
foreach shape [dont_touch::shapes $net] {
  if {[lindex $shape 1] eq "via"} {
    lappend boxes [lrange $shape 3 6]
  } else {
    lappend boxes [lrange $shape 2 5]
  }
}

# Find the nearest cell that has a narrower drive, away from clocks and ports
set narrower {INVx2 INVx1 INVx3 INVx2 BUFx3 BUFx2 BUFx4 BUFx3 AND2x4 AND2x2 AO21x2 AO21x1
              AO22x2 AO22x1 AO221x2 AO221x1 AND4x2 AND4x1 OR4x2 OR4x1 NAND2x2 NAND2x1}
set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $from -> stem flavor] || ![dict exists $narrower $stem]} {
    continue
  }
  set to [dict get $narrower $stem]$flavor
  if {[$db findMaster $to] eq "NULL"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin_net eq $net || [$pin_net getSigType] eq "CLOCK" || [llength [$pin_net getBTerms]] > 0} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {max(0, $x1 - [$cell xMax], [$cell xMin] - $x2)}]
    set dy [expr {max(0, $y1 - [$cell yMax], [$cell yMin] - $y2)}]
    if {hypot($dx, $dy) < $best_distance} {
      set best_distance [expr {hypot($dx, $dy)}]
      set best [list [$inst getName] $from $to]
    }
  }
}
if {$best eq ""} {
  puts "pick: no cell to downsize"
  exit 1
}
puts "pick: [join $best \t]\t$best_distance"
