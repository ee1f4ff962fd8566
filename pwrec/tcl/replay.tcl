# Change list replay and ECO route

source [file join [file dirname [info script]] dont_touch.tcl]

proc refuse {line message} {
  puts "pwrec replay: refused: line $line: $message"
  exit 3
}

proc fail {message} {
  puts "pwrec replay: failed: $message"
  exit 4
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Family signature of a master
proc family_key {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [list [$mterm getName] [$mterm getIoType]]
  }
  set functions {}
  set cell [sta::find_liberty_cell $master_name]
  if {$cell ne "NULL"} {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set function [$port function]
      if {$function ne ""} {
        lappend functions [list [$port name] $function]
      }
    }
    $ports finish
  }
  return [list [lsort $pins] [lsort $functions]]
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc is_buffer {master_name} {
  set cell [sta::find_liberty_cell $master_name]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Constraint files run at global level and may set names that this
# script also uses (mode, block ...), so every global scalar is restored
# after they are read.
proc read_constraints {files variables args} {
  set saved {}
  foreach name [info globals] {
    if {[info exists ::$name] && ![array exists ::$name]} {
      dict set saved $name [set ::$name]
    }
  }
  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  foreach file $files {
    read_sdc {*}$args $file
  }
  dict for {name value} $saved {
    set ::$name $value
  }
}

set start_time [clock seconds]
proc step {message} {
  puts "pwrec replay: [expr {[clock seconds] - $::start_time}] s: $message"
}

# Load design, one corner and every mode
step "reading $start_odb"
suppress_message STA 1212
read_db $start_odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach file $liberty {
  read_liberty $file
}
foreach mode $modes {
  lassign $mode mode_name sdc_files mode_vars
  set ::env(SIGNOFF_MODE) $mode_name
  read_constraints $sdc_files $mode_vars -mode $mode_name
}

# Collect clock-network pins of every mode
set clock_iterms [dict create]
foreach mode $modes {
  sta::set_mode_cmd [lindex $mode 0]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set clock_iterms $iterm 1
      }
    }
  }
}
step "[dict size $clock_iterms] clock-network pins"

# Record dont-touch nets as the start has them
set held_shapes [dict create]
foreach net [dont_touch::nets $block] {
  dict set held_shapes [$net getName] [dont_touch::shapes $net]
}
step "[dict size $held_shapes] dont-touch nets"

# Check every edit before anything changes
set seen [dict create]
foreach edit $edits {
  lassign $edit line kind inst_name from_name to_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $line "instance $inst_name is not in the database"
  }
  if {[dict exists $seen $inst_name]} {
    refuse $line "instance $inst_name is edited again (first on line [dict get $seen $inst_name])"
  }
  dict set seen $inst_name $line
  set master [$inst getMaster]
  if {[$master getName] ne $from_name} {
    refuse $line "instance $inst_name has master [$master getName], not $from_name"
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    refuse $line "instance $inst_name is a [$master getType] cell ($from_name), only CORE cells are edited"
  }
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    refuse $line "instance $inst_name is [$inst getPlacementStatus]"
  }
  if {[$inst isDoNotTouch] || [matches_any $inst_name $dont_touch]} {
    refuse $line "instance $inst_name is dont-touch"
  }
  # A register takes the clock at its clock pin and stays editable.
  foreach iterm [signal_iterms $inst] {
    if {[dict exists $clock_iterms $iterm] && ([$iterm isOutputSignal] || ![$master isSequential])} {
      refuse $line "instance $inst_name is on the clock network (pin [[$iterm getMTerm] getName])"
    }
  }
  set nets [signal_nets $inst]
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      refuse $line "net [$net getName] on $inst_name is dont-touch"
    }
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || ![$master isSequential])} {
      refuse $line "net [$net getName] on $inst_name is a clock net"
    }
  }
  set buffer [is_buffer $from_name]
  if {$buffer} {
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        refuse $line "buffer $inst_name drives or is driven by port net [$net getName]"
      }
    }
  }

  if {$kind eq "remove"} {
    if {!$buffer} {
      refuse $line "instance $inst_name ($from_name) is not a buffer"
    }
    if {[llength $nets] != 2} {
      refuse $line "buffer $inst_name does not join two nets"
    }
    continue
  }

  set to_master [$db findMaster $to_name]
  if {$to_master eq "NULL"} {
    refuse $line "master $to_name is not in the database"
  }
  if {[sta::find_liberty_cell $to_name] eq "NULL"} {
    refuse $line "master $to_name has no Liberty cell"
  }
  if {[family_key $to_name] ne [family_key $from_name]} {
    refuse $line "$to_name is not in the family of $from_name (pins or function differ)"
  }
  if {[$to_master getWidth] > [$master getWidth]} {
    refuse $line "$to_name is wider than $from_name"
  }
  if {[$to_master getHeight] != [$master getHeight]} {
    refuse $line "$to_name and $from_name differ in height"
  }
  if {[matches_any $to_name $dont_use]} {
    refuse $line "$to_name is dont-use"
  }
  if {$kind eq "vt" && [$to_master getWidth] != [$master getWidth]} {
    refuse $line "vt edit of $inst_name changes the footprint"
  }
}
step "[llength $edits] edits checked"

# Stop here for pwrec check, which writes nothing
if {$check_only} {
  step "check only, nothing written"
  exit 0
}

# Set up routing as the flow did
file mkdir $out_dir
foreach name {result.odb result.def result.spef route.json route_drc.rpt detailed_route.log} {
  file delete $out_dir/$name
}
set_thread_count $threads
lassign $route_layers signal_layers clock_layers
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Take the start's fillers in every flavor. The legalizer fills each gap
# with fillers of its neighbours' implant, so one flavor is not enough.
set filler_bases {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    regsub {_[A-Z]+$} [$master getName] "" base
    if {$base ni $filler_bases} {
      lappend filler_bases $base
    }
  }
}
set fill_cells {}
foreach base $filler_bases {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.*)_[A-Z]+$} $name -> stem] && $stem eq $base && $name ni $fill_cells} {
        lappend fill_cells $name
      }
    }
  }
}
step "fill cells: $fill_cells"

# A list of Vt changes alone keeps every footprint and pin shape, so the
# layout is left as it is: no fill, placement or routing step runs, because
# an incremental global route clears wires that only a detailed route puts
# back.
set vt_only [expr {!$force_route}]
foreach edit $edits {
  if {[lindex $edit 1] ne "vt"} {
    set vt_only 0
  }
}
if {$vt_only} {
  foreach edit $edits {
    lassign $edit line kind inst_name from_name to_name
    set inst [$block findInst $inst_name]
    set to_master [$db findMaster $to_name]
    if {[pin_shapes [$inst getMaster]] ne [pin_shapes $to_master]} {
      fail "line $line: $to_name does not keep the pin shapes of $from_name"
    }
    if {![$inst swapMaster $to_master]} {
      fail "line $line: swapMaster of $inst_name to $to_name failed"
    }
  }
  step "[llength $edits] Vt changes, every wire kept"
  write_db $out_dir/result.odb
  write_def $out_dir/result.def
  source $set_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out_dir/result.spef
  step "parasitics written"
  set stream [open $out_dir/route.json w]
  puts $stream "{"
  puts $stream "  \"rerouted\": false,"
  puts $stream "  \"router_violations\": 0,"
  puts $stream "  \"touched_nets\": 0,"
  puts $stream "  \"resized_cells\": 0,"
  puts $stream "  \"moved_cells\": 0,"
  puts $stream "  \"removed_buffers\": 0,"
  puts $stream "  \"route_attempts\": 0,"
  puts $stream "  \"held_nets\": [dict size $held_shapes],"
  puts $stream "  \"seconds\": [expr {[clock seconds] - $start_time}]"
  puts $stream "}"
  close $stream
  exit 0
}

remove_fillers
global_route -start_incremental

# Apply swaps
set touched [dict create]
set resized {}
foreach edit $edits {
  lassign $edit line kind inst_name from_name to_name
  if {$kind eq "remove"} {
    continue
  }
  set inst [$block findInst $inst_name]
  set from_master [$inst getMaster]
  set to_master [$db findMaster $to_name]
  set same_pins [expr {[pin_shapes $from_master] eq [pin_shapes $to_master]}]
  if {![$inst swapMaster $to_master]} {
    fail "line $line: swapMaster of $inst_name to $to_name failed"
  }
  if {!$same_pins} {
    lappend resized $inst
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] 1
    }
  }
}

# Remove buffers one by one
set removed 0
foreach edit $edits {
  lassign $edit line kind inst_name from_name to_name
  if {$kind ne "remove"} {
    continue
  }
  set inst [$block findInst $inst_name]
  set in_net ""
  set out_net ""
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    }
  }
  if {$in_net eq "" || $out_net eq "" || $in_net eq "NULL" || $out_net eq "NULL"} {
    fail "line $line: buffer $inst_name has no input or output net"
  }
  if {[llength [$out_net getBTerms]] > 0 || [llength [$in_net getBTerms]] > 0} {
    fail "line $line: buffer $inst_name reaches a port after earlier removals"
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  foreach iterm [signal_iterms $inst] {
    $iterm disconnect
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $in_net
  }
  dict set touched [$in_net getName] 1
  dict unset touched [$out_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
step "[llength $resized] cells resized, $removed buffers removed"

# Place resized cells with every other cell locked
set saved_status {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend saved_status $inst
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $resized {
  $inst setPlacementStatus PLACED
  lappend before [list $inst [$inst getLocation] [$inst getOrient]]
}
if {[llength $resized] > 0} {
  detailed_placement
}
foreach inst $saved_status {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach entry $before {
  lassign $entry inst location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
step "$moved resized cells moved"

# Restore fill and supplies
if {[llength $fill_cells] > 0} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

# Route the touched nets
global_route -end_incremental
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
step "[dict size $touched] touched nets, $destroyed still had wires and were cleared"

# Hold dont-touch nets out of the route
set held_start [clock milliseconds]
dict for {name shapes} $held_shapes {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    fail "dont-touch net $name was edited"
  }
  if {[dont_touch::shapes $net] ne $shapes} {
    fail "dont-touch net $name lost its wires before the route"
  }
  dont_touch::hold $net
}
set held_ms [expr {[clock milliseconds] - $held_start}]
step "[dict size $held_shapes] dont-touch nets held as special nets"

set drc_report $out_dir/route_drc.rpt
set route_log $out_dir/detailed_route.log
set route_args [list -output_drc $drc_report -verbose 1]
set attempts 1
if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
  # A stop for a pin with no access point names nets that were not
  # edited. Their old wires block the pin, so they are cleared and the
  # route runs once more.
  set stuck {}
  set stream [open $route_log]
  set text "[read $stream]\n$message"
  close $stream
  foreach {-> pin_name} [regexp -all -inline {DRT-1231\]?\s+Pin (\S+) does not have access point} $text] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$split < 0 || $inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $held_shapes [$net getName]]} {
      fail "detailed_route found no access to pin $pin_name of dont-touch net [$net getName]"
    }
    if {$net ni $stuck} {
      lappend stuck $net
    }
  }
  if {[llength $stuck] == 0} {
    fail "detailed_route failed: $message"
  }
  step "detailed_route stopped with DRT-1231 on [llength $stuck] nets, routing again"
  foreach net $stuck {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched [$net getName] 1
  }
  incr attempts
  if {[catch {tee -file $route_log -append [list detailed_route {*}$route_args]} message]} {
    fail "detailed_route failed again: $message"
  }
}
step "detailed_route done"

# Give the held nets back their own wires
set held_start [clock milliseconds]
dict for {name shapes} $held_shapes {
  set net [$block findNet $name]
  dont_touch::release $net
  set now [dont_touch::shapes $net]
  if {$now ne $shapes} {
    foreach shape $shapes {
      if {$shape ni $now} {
        puts "pwrec replay: $name lost $shape"
      }
    }
    foreach shape $now {
      if {$shape ni $shapes} {
        puts "pwrec replay: $name gained $shape"
      }
    }
    fail "dont-touch net $name changed in the route"
  }
}
incr held_ms [expr {[clock milliseconds] - $held_start}]
step "[dict size $held_shapes] dont-touch nets kept exactly, hold and release took $held_ms ms"

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/result.odb
write_def $out_dir/result.def

# Extract the routed result
source $set_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/result.spef
step "parasitics written"

# Count router violations
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach row [split [read $stream] "\n"] {
    if {[string match "*violation type:*" $row]} {
      incr violations
    }
  }
  close $stream
} else {
  fail "detailed_route wrote no DRC report"
}
set stream [open $out_dir/route.json w]
puts $stream "{"
puts $stream "  \"rerouted\": true,"
puts $stream "  \"router_violations\": $violations,"
puts $stream "  \"touched_nets\": [dict size $touched],"
puts $stream "  \"resized_cells\": [llength $resized],"
puts $stream "  \"moved_cells\": $moved,"
puts $stream "  \"removed_buffers\": $removed,"
puts $stream "  \"route_attempts\": $attempts,"
puts $stream "  \"held_nets\": [dict size $held_shapes],"
puts $stream "  \"seconds\": [expr {[clock seconds] - $start_time}]"
puts $stream "}"
close $stream
step "$violations router violations"
