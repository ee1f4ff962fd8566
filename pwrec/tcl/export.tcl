# pwrec export files

namespace eval pwrec {
  variable pin_names
  variable pin_index
  array set pin_names {}
  array set pin_index {}
  variable index_valid 0
}

# Pin names

proc pwrec::db_pin_name {pin} {
  # Names come from OpenDB, which can differ from the timer's own names
  # (OpenDB keeps the backslashes in "a\[3\]").
  if { [$pin is_top_level_port] } {
    return [[sta::sta_to_db_port [$pin port]] getName]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pwrec::sta_net_of {pin} {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc pwrec::pin_name {pin} {
  variable pin_names
  if { [info exists pin_names($pin)] } {
    return $pin_names($pin)
  }
  return [pwrec::db_pin_name $pin]
}

proc pwrec::net_pins {net} {
  # The connected-pin iterator also returns top-level port pins
  set pins {}
  set iterator [$net connected_pin_iterator]
  while { [$iterator has_next] } {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc pwrec::all_pins {} {
  set pins {}
  set iterator [[sta::top_instance] pin_iterator]
  while { [$iterator has_next] } {
    lappend pins [$iterator next]
  }
  $iterator finish
  foreach inst [sta::network_leaf_instances] {
    set iterator [$inst pin_iterator]
    while { [$iterator has_next] } {
      lappend pins [$iterator next]
    }
    $iterator finish
  }
  return $pins
}

proc pwrec::build_pin_index {} {
  variable pin_names
  variable pin_index
  variable index_valid
  if { $index_valid } {
    return
  }
  array unset pin_names
  array unset pin_index
  foreach pin [pwrec::all_pins] {
    set name [pwrec::db_pin_name $pin]
    set pin_names($pin) $name
    set pin_index($name) $pin
  }
  set index_valid 1
}

proc pwrec::invalidate_index {} {
  variable index_valid
  set index_valid 0
}

# Rows

proc pwrec::worst {values operator} {
  set result ""
  foreach value $values {
    if { ![pwrec::finite $value] } {
      continue
    }
    if { $result eq "" || ($operator eq "max" && $value > $result)
         || ($operator eq "min" && $value < $result) } {
      set result $value
    }
  }
  return $result
}

proc pwrec::pin_row {pin name net scene} {
  variable port_caps

  # Fold rise and fall to the worst. Required times are taken from the
  # worst slack of either edge, so that req - arr is the pin's real slack.
  set arr_max [pwrec::worst [list [sta::pin_property $pin arrival_max_rise] \
                               [sta::pin_property $pin arrival_max_fall]] max]
  set arr_min [pwrec::worst [list [sta::pin_property $pin arrival_min_rise] \
                               [sta::pin_property $pin arrival_min_fall]] min]
  set slack_max [sta::pin_property $pin slack_max]
  set slack_min [sta::pin_property $pin slack_min]
  set req_max "-"
  set req_min "-"
  if { $arr_max ne "" && [pwrec::finite $slack_max] } {
    set req_max [pwrec::number [expr { $arr_max + $slack_max }]]
  }
  if { $arr_min ne "" && [pwrec::finite $slack_min] } {
    set req_min [pwrec::number [expr { $arr_min - $slack_min }]]
  }
  set arr_max [pwrec::number $arr_max]
  set arr_min [pwrec::number $arr_min]
  set slew [pwrec::number [sta::pin_property $pin slew_max]]

  # Each edge on its own, for the engine's rise and fall timing
  set edges {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                    slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend edges [pwrec::number [sta::pin_property $pin $property]]
  }

  # Drivers, including input ports, are "out"
  set cap "-"
  if { [$pin is_driver] } {
    set direction out
  } else {
    set direction in
    if { ![$pin is_top_level_port] } {
      set port [$pin liberty_port]
      if { $port ne "NULL" } {
        if { ![info exists port_caps($port)] } {
          set port_caps($port) [pwrec::number [expr { [$port capacitance $scene max] * 1e15 }]]
        }
        set cap $port_caps($port)
      }
    }
  }
  if { $net eq "" } {
    set net "-"
  }
  return "$name\t$net\t$direction\t$arr_max\t$req_max\t$arr_min\t$req_min\t$slew\t$cap\t[join $edges "\t"]"
}

proc pwrec::net_limits {net} {
  # Take the limits from the timer's own check report of the net, which
  # already merges Liberty defaults, pin attributes and SDC limits. That
  # report leaves out port pins, so a port's own limit is not included.
  set text [pwrec::capture {
    report_check_types -max_slew -max_capacitance -net $net -max_count 1000000 -digits 4
  }]
  set limits [dict create slew "" cap ""]
  set section ""
  foreach line [split $text "\n"] {
    if { [string match "max slew*" $line] } {
      set section slew
    } elseif { [string match "max capacitance*" $line] } {
      set section cap
    } elseif { $section ne ""
               && [regexp {^\S+\s+(-?[0-9.eE+-]+)\s+-?[0-9.eE+-]+\s+-?[0-9.eE+-]+\s+\((MET|VIOLATED)\)} \
                     $line -> limit] } {
      set old [dict get $limits $section]
      if { $old eq "" || $limit < $old } {
        dict set limits $section $limit
      }
    }
  }
  return [list [pwrec::number [dict get $limits slew]] [pwrec::number [dict get $limits cap]]]
}

proc pwrec::wire_delay {driver} {
  set delays {}
  foreach vertex [$driver vertices] {
    set iterator [$vertex out_edge_iterator]
    while { [$iterator has_next] } {
      set edge [$iterator next]
      if { [$edge role] ne "wire" } {
        continue
      }
      set sink [$edge to_pin]
      set delay [pwrec::worst [list [sta::edge_property $edge delay_max_rise] \
                                 [sta::edge_property $edge delay_max_fall]] max]
      if { $delay ne "" } {
        dict set delays $sink $delay
      }
    }
    $iterator finish
  }
  return $delays
}

# Endpoints

proc pwrec::endpoint_rows {only} {
  variable pin_names
  set worst [dict create]
  foreach {check delay} {setup max hold min} {
    if { [llength $only] > 0 } {
      set ends [find_timing_paths -path_delay $delay -to $only \
                  -group_path_count 1000000000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $delay \
                  -group_path_count 1000000000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set pin [$end pin]
      set slack [sta::time_sta_ui [$end slack]]
      if { ![pwrec::finite $slack] } {
        continue
      }
      set clock [$end target_clk]
      set clock_name "-"
      if { $clock ne "NULL" && $clock ne "" } {
        set clock_name [get_name $clock]
      }
      if { ![dict exists $worst $pin] } {
        dict set worst $pin [dict create setup "" hold "" clock $clock_name]
      }
      set old [dict get $worst $pin $check]
      if { $old eq "" || $slack < $old } {
        dict set worst $pin $check $slack
        if { $check eq "setup" || [dict get $worst $pin clock] eq "-" } {
          dict set worst $pin clock $clock_name
        }
      }
    }
  }

  set rows {}
  dict for {pin record} $worst {
    if { [info exists pin_names($pin)] } {
      set name $pin_names($pin)
    } else {
      set name [pwrec::db_pin_name $pin]
    }
    set setup [dict get $record setup]
    set hold [dict get $record hold]
    lappend rows "$name\t[dict get $record clock]\t[pwrec::number $setup]\t[pwrec::number $hold]"
  }
  return [lsort $rows]
}

proc pwrec::write_endpoints {path {only {}}} {
  pwrec::require_loaded
  pwrec::build_pin_index
  set rows [pwrec::endpoint_rows $only]
  pwrec::write_lines $path {pin clock setup_slack hold_slack} $rows
  return [list endpoints [llength $rows]]
}

# Timing export

proc pwrec::export_timing {dir pins} {
  variable pin_names
  variable port_caps
  array unset port_caps
  array set port_caps {}
  file mkdir $dir
  set scene [sta::cmd_scene]
  set started [clock milliseconds]

  # Force a full update before reading properties
  sta::worst_slack_cmd max

  # Pins
  set pin_rows {}
  set nets [dict create]
  foreach pin $pins {
    set net [pwrec::sta_net_of $pin]
    set net_name ""
    if { $net ne "NULL" && $net ne "" } {
      if { ![dict exists $nets $net] } {
        dict set nets $net [[sta::sta_to_db_net $net] getName]
      }
      set net_name [dict get $nets $net]
    }
    lappend pin_rows [pwrec::pin_row $pin $pin_names($pin) $net_name $scene]
  }
  set pins_done [clock milliseconds]

  # Nets, with every pin on them and not only the listed ones. A net that
  # no pin reaches has no timing and is left out.
  set net_rows {}
  set wire_rows {}
  dict for {net net_name} $nets {
    if { [$net is_power] || [$net is_ground] } {
      continue
    }
    set drivers {}
    set sinks {}
    set net_pins [pwrec::net_pins $net]
    foreach pin $net_pins {
      if { [$pin is_driver] } {
        lappend drivers $pin
      } else {
        lappend sinks $pin
      }
    }
    set driver_name "-"
    if { [llength $drivers] > 0 } {
      set driver_name [pwrec::pin_name [lindex $drivers 0]]
    }
    set sink_names {}
    foreach sink $sinks {
      lappend sink_names [pwrec::pin_name $sink]
    }
    set wire_cap [pwrec::number [expr { [$net wire_capacitance $scene max] * 1e15 }]]
    set total_cap [pwrec::number [expr { [$net capacitance $scene max] * 1e15 }]]
    lassign [pwrec::net_limits $net] slew_limit cap_limit
    set db_net [sta::sta_to_db_net $net]
    set net_dont_touch [expr { $db_net ne "NULL" && [$db_net isDoNotTouch] ? 1 : 0 }]
    lappend net_rows [join [list $net_name $driver_name [join $sink_names " "] $wire_cap $total_cap \
                              $slew_limit $cap_limit $net_dont_touch] "\t"]

    # Wire delay of each driver-to-sink connection
    foreach driver $drivers {
      set delays [pwrec::wire_delay $driver]
      foreach sink $sinks {
        set delay "-"
        if { [dict exists $delays $sink] } {
          set delay [pwrec::number [dict get $delays $sink]]
        }
        lappend wire_rows "$net_name\t[pwrec::pin_name $driver]\t[pwrec::pin_name $sink]\t$delay"
      }
    }
  }
  set nets_done [clock milliseconds]

  # Endpoints
  if { [llength $pins] == [array size pin_names] } {
    set endpoint_rows [pwrec::endpoint_rows {}]
  } else {
    set endpoint_pins {}
    foreach pin [sta::endpoints] {
      set is_endpoint($pin) 1
    }
    foreach pin $pins {
      if { [info exists is_endpoint($pin)] } {
        lappend endpoint_pins $pin
      }
    }
    set endpoint_rows {}
    if { [llength $endpoint_pins] > 0 } {
      set endpoint_rows [pwrec::endpoint_rows $endpoint_pins]
    }
  }

  pwrec::write_lines $dir/pins.tsv {pin net dir arr_max req_max arr_min req_min slew_max cap
    arr_max_rise arr_max_fall arr_min_rise arr_min_fall slack_max_rise slack_max_fall
    slack_min_rise slack_min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall} \
    [lsort $pin_rows]
  pwrec::write_lines $dir/nets.tsv {net driver sinks wire_cap total_cap max_slew_limit max_cap_limit dont_touch} \
    [lsort $net_rows]
  pwrec::write_lines $dir/wires.tsv {net driver sink wire_delay} [lsort $wire_rows]
  pwrec::write_lines $dir/endpoints.tsv {pin clock setup_slack hold_slack} $endpoint_rows
  set finished [clock milliseconds]

  return [list pins [llength $pin_rows] nets [llength $net_rows] wires [llength $wire_rows] \
            endpoints [llength $endpoint_rows] \
            pin_ms [expr { $pins_done - $started }] net_ms [expr { $nets_done - $pins_done }] \
            total_ms [expr { $finished - $started }]]
}

proc pwrec::export {dir} {
  variable pin_names
  pwrec::require_loaded
  pwrec::build_pin_index
  return [pwrec::export_timing $dir [array names pin_names]]
}

proc pwrec::export_pins {dir list_file} {
  variable pin_index
  pwrec::require_loaded
  pwrec::build_pin_index
  if { ![file readable $list_file] } {
    pwrec::fail "cannot read pin list $list_file"
  }
  set channel [open $list_file r]
  set text [read $channel]
  close $channel

  set pins {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set name [string trim $line]
    if { $name eq "" } {
      continue
    }
    if { ![info exists pin_index($name)] } {
      pwrec::fail "$list_file:$number: pin $name is not in the design"
    }
    if { ![info exists listed($name)] } {
      set listed($name) 1
      lappend pins $pin_index($name)
    }
  }
  return [pwrec::export_timing $dir $pins]
}

# Cell export

proc pwrec::net_flags {} {
  # Flag every signal net once: dont-touch, clock network and port
  set clock_names {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_names [$net getName] 1
  }
  set flags {}
  foreach net [[pwrec::block] getNets] {
    set type [$net getSigType]
    if { $type in {POWER GROUND} } {
      continue
    }
    set clock [expr { $type eq "CLOCK" || [dict exists $clock_names [$net getName]] }]
    dict set flags $net [list [$net isDoNotTouch] $clock [expr { [llength [$net getBTerms]] > 0 }]]
  }
  return $flags
}

proc pwrec::export_cells {dir} {
  pwrec::require_loaded
  file mkdir $dir
  set started [clock milliseconds]
  set scene [sta::cmd_scene]
  set block [pwrec::block]
  set dbu [$block getDbUnitsPerMicron]
  set net_flags [pwrec::net_flags]

  # Leakage by instance, from the timer's power analysis
  foreach inst [sta::network_leaf_instances] {
    if { [$inst liberty_cell] eq "NULL" } {
      continue
    }
    set power [sta::instance_power $inst $scene]
    set leakage([sta::sta_to_db_inst $inst]) [expr { [lindex $power 2] * 1e12 }]
  }

  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [string map {_ " "} [$master getType]]
    set leak "-"
    if { [info exists leakage($inst)] } {
      set leak [pwrec::number $leakage($inst)]
    }

    # An instance counts as dont-touch when it or any net on its pins is
    set dont_touch [expr { [$inst isDoNotTouch] ? 1 : 0 }]
    set on_clock 0
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![dict exists $net_flags $net] } {
        continue
      }
      lassign [dict get $net_flags $net] net_dont_touch net_clock net_port
      set dont_touch [expr { $dont_touch | $net_dont_touch }]

      # A clock-network cell drives a clock net or passes it on; a register
      # only takes one at its clock pin.
      if { [$iterm isOutputSignal] || ![$master isSequential] } {
        set on_clock [expr { $on_clock | $net_clock }]
      }
      set on_port [expr { $on_port | $net_port }]
    }
    set fixed [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} ? 1 : 0 }]
    set box [$inst getBBox]
    set x [format %.4f [expr { double([$box xMin]) / $dbu }]]
    set y [format %.4f [expr { double([$box yMin]) / $dbu }]]
    set width [format %.4f [expr { double([$master getWidth]) / $dbu }]]
    lappend rows [join [list [$inst getName] [$master getName] $class $leak $dont_touch \
                          $on_clock $on_port $fixed $x $y $width] "\t"]
  }
  pwrec::write_lines $dir/cells.tsv {inst master class leakage dont_touch clock port fixed x y width} \
    [lsort $rows]
  return [list cells [llength $rows] total_ms [expr { [clock milliseconds] - $started }]]
}

# Summary figures

proc pwrec::wns_tns {} {
  pwrec::require_loaded
  set result {}
  foreach {prefix delay} {{} max hold_ min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set fails [sta::endpoint_violation_count $delay]
    if { $prefix eq "" } {
      lappend result wns [pwrec::number $wns] tns [pwrec::number $tns] fails $fails
    } else {
      lappend result hold_wns [pwrec::number $wns] hold_tns [pwrec::number $tns] \
        hold_violations $fails
    }
  }
  return $result
}

# Endpoints below zero slack, written to a file, since a long reply line
# reaches the caller cut short
proc pwrec::write_failing {path} {
  pwrec::require_loaded
  set worst [dict create]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -slack_max 0 \
                -group_path_count 1000000000 -endpoint_path_count 1]
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if { ![pwrec::finite $slack] || $slack >= 0 } {
        continue
      }
      set key [list $check [pwrec::db_pin_name [$end pin]]]
      if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
        dict set worst $key $slack
      }
    }
  }
  set rows {}
  dict for {key slack} $worst {
    lappend rows [join [list {*}$key [pwrec::number $slack]] "\t"]
  }
  pwrec::write_lines $path {check pin slack} $rows
  return [list failing [llength $rows]]
}

proc pwrec::check_types {} {
  pwrec::require_loaded

  # Count the violator report's lines. sta::max_fanout_violation_count
  # crashes in this OpenSTA build when no fanout limit is set.
  set text [pwrec::capture {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000000
  }]
  set counts [dict create slew 0 cap 0 fanout 0]
  set section ""
  foreach line [split $text "\n"] {
    if { [string match "max slew*" $line] } {
      set section slew
    } elseif { [string match "max capacitance*" $line] } {
      set section cap
    } elseif { [string match "max fanout*" $line] } {
      set section fanout
    } elseif { [string match "*(VIOLATED)*" $line] } {
      if { $section eq "" } {
        pwrec::fail "check report line outside a section: $line"
      }
      dict incr counts $section
    }
  }
  return $counts
}

proc pwrec::leakage {} {
  pwrec::require_loaded
  set scene [sta::cmd_scene]
  set core 0.0
  set block_leakage 0.0
  set core_area 0.0
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set class [$master getType]
    if { $class ne "CORE" && $class ne "BLOCK" } {
      continue
    }
    set leak 0.0
    if { [$inst liberty_cell] ne "NULL" } {
      set leak [expr { [lindex [sta::instance_power $inst $scene] 2] * 1e12 }]
    }
    if { $class eq "CORE" } {
      set core [expr { $core + $leak }]
      set core_area [expr { $core_area + [$master getArea] }]
    } else {
      set block_leakage [expr { $block_leakage + $leak }]
    }
  }
  set dbu [[pwrec::block] getDbUnitsPerMicron]
  return [list core_leakage [pwrec::number $core] block_leakage [pwrec::number $block_leakage] \
            core_area [pwrec::number [expr { $core_area / double($dbu) / $dbu }]]]
}

# Queries by pin

proc pwrec::find_pin {name} {
  variable pin_index
  pwrec::build_pin_index
  if { ![info exists pin_index($name)] } {
    pwrec::fail "pin $name is not in the design"
  }
  return $pin_index($name)
}

proc pwrec::slack {name} {
  pwrec::require_loaded
  set pin [pwrec::find_pin $name]
  sta::worst_slack_cmd max
  return [list setup [pwrec::number [sta::pin_property $pin slack_max]] \
            hold [pwrec::number [sta::pin_property $pin slack_min]]]
}

proc pwrec::path_cells {name check} {
  pwrec::require_loaded
  set pin [pwrec::find_pin $name]
  switch -- $check {
    setup { set delay max }
    hold { set delay min }
    default { pwrec::fail "check must be setup or hold, not '$check'" }
  }
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -sort_by_slack \
              -endpoint_path_count 1]
  set cells {}
  set side {}
  if { [llength $ends] == 0 } {
    return [list cells $cells side $side]
  }

  # Cells along the worst path, then every other load of its nets
  set path_pins [[[lindex $ends 0] path] pins]
  foreach path_pin $path_pins {
    if { ![$path_pin is_top_level_port] } {
      set inst [[sta::sta_to_db_pin $path_pin] getInst]
      set on_path([$inst getName]) 1
      if { [lsearch -exact $cells [$inst getName]] < 0 } {
        lappend cells [$inst getName]
      }
    }
  }
  foreach path_pin $path_pins {
    if { ![$path_pin is_driver] } {
      continue
    }
    set net [pwrec::sta_net_of $path_pin]
    if { $net eq "NULL" } {
      continue
    }
    foreach load [pwrec::net_pins $net] {
      if { [$load is_top_level_port] || [$load is_driver] } {
        continue
      }
      set inst_name [[[sta::sta_to_db_pin $load] getInst] getName]
      if { ![info exists on_path($inst_name)] && [lsearch -exact $side $inst_name] < 0 } {
        lappend side $inst_name
      }
    }
  }
  return [list cells $cells side $side]
}

proc pwrec::write_database {path} {
  variable database
  pwrec::require_loaded
  if { [file normalize $path] eq [file normalize $database] } {
    pwrec::fail "refusing to overwrite the start database $database"
  }
  write_db $path
  return [list written $path]
}
