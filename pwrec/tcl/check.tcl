# Database facts for the input check

read_db $::env(PWREC_DATABASE)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "no block in $::env(PWREC_DATABASE)"
}

# masters, physical-only cells apart
set masters {}
set physical {}
set instances {}
set dont_touch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict set masters $name 1
  set type [$master getType]
  if { [string match "CORE_SPACER" $type] || [string match "CORE_WELLTAP" $type]
       || [string match "ENDCAP*" $type] || [string match "CORE_ANTENNACELL" $type] } {
    dict set physical $name 1
  }
  lappend instances [$inst getName]
  if { [$inst isDoNotTouch] } {
    lappend dont_touch [$inst getName]
  }
}

# routing state of signal nets
set signal 0
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  incr signal
  if { [$net getWire] ne "NULL" } { incr routed }
}

proc json_list { items } {
  set quoted {}
  foreach item $items {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $item]\""
  }
  return "\[[join $quoted ,]\]"
}

set stream [open $::env(PWREC_FACTS) w]
puts $stream "{\"masters\": [json_list [dict keys $masters]], \"physical_only\": [json_list [dict keys $physical]], \"instances\": [json_list $instances], \"dont_touch\": [json_list $dont_touch], \"signal_nets\": $signal, \"routed_nets\": $routed}"
close $stream
puts "pwrec: facts written"
