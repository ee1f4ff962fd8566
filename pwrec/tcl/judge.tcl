# Judgement of one scenario

proc json_number {value} {
  if {$value eq "" || [string is double -strict $value] == 0} {
    return null
  }
  if {abs($value) > 1e29} {
    return null
  }
  return [format %.4f $value]
}

proc json_string {text} {
  return "\"[string map [list \\ \\\\ \" \\\"] $text]\""
}

proc write_json {path figures} {
  set stream [open $path w]
  puts $stream "\{\n  [join $figures ",\n  "]\n\}"
  close $stream
}

# Read one limit check as sign-off reads it: the worst pin from the plain
# report, and every pin over its limit from the violator report, each
# pin counted once. A row that cannot be read stops the judgement.
proc limit_rows {text check} {
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+).*?\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*$} $line \
           -> pin limit value slack status]} {
      lappend rows [list $pin $limit $value $status]
    } elseif {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value status]} {
      lappend rows [list $pin $limit $value $status]
    } elseif {[regexp {\d|MET|VIOLATED} $line]} {
      error "cannot read report_check_types $check: $line"
    }
  }
  return $rows
}

proc limit_check {check} {
  set options [list $check -digits 6 -no_line_splits]
  tee -quiet -variable text [list report_check_types {*}$options]
  set worst [lindex [limit_rows $text $check] 0]
  tee -quiet -variable text [list report_check_types {*}$options -violators -max_count 100000000]
  set over [dict create]
  foreach row [limit_rows $text $check] {
    if {[lindex $row 3] eq "VIOLATED"} {
      dict set over [lindex $row 0] 1
    }
  }
  return [list [dict size $over] {*}[lrange $worst 0 2]]
}

# Write every pin over a slew, capacitance or fanout limit with its net, so
# that a back-out can find the edits on that net.
proc write_violators {path} {
  set stream [open $path w]
  puts $stream "check\tpin\tnet\tlimit\tvalue\tslack"
  foreach {check option} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
    tee -quiet -variable text \
      [list report_check_types $option -violators -max_count 100000000 -no_line_splits -digits 6]
    foreach line [split $text "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words end] ne "(VIOLATED)"} {
        continue
      }
      set name [lindex $words 0]
      set numbers [lrange $words end-3 end-1]
      if {[llength $words] == 4} {
        set numbers [concat [lrange $words 1 2] [expr {[lindex $words 1] - [lindex $words 2]}]]
      }
      foreach number $numbers {
        if {![string is double -strict $number]} {
          close $stream
          error "cannot read the $check violator line: $line"
        }
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        close $stream
        error "$check violator $name is not a pin"
      }
      set net "-"
      if {[$pin is_top_level_port]} {
        set db_net [[sta::sta_to_db_port [$pin port]] getNet]
      } else {
        set db_net [[sta::sta_to_db_pin $pin] getNet]
      }
      if {$db_net ne "NULL" && $db_net ne ""} {
        set net [$db_net getName]
      }
      set name [db_pin_name $pin]
      puts $stream [join [concat $check [list $name $net] $numbers] "\t"]
    }
  }
  close $stream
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

# Name pins as OpenDB does, which keeps the backslashes in "a\[3\]" that
# the timer drops, so the names match the export files.
proc db_pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return [[sta::sta_to_db_port [$pin port]] getName]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set start_time [clock seconds]
proc step {message} {
  puts "pwrec judge: $::mode $::corner: [expr {[clock seconds] - $::start_time}] s: $message"
}

# Load one corner and the extracted parasitics
suppress_message STA 1212
foreach file $liberty {
  read_liberty $file
}
read_db $odb
set divider /
set stream [open $spef]
for {set count 0} {$count < 50 && [gets $stream row] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $row -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
step "design and parasitics read"

# Read the mode's constraints as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
read_constraints $sdc $mode_vars
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A set_load in the SDC reaches nets only once the parasitics are read again.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
step "constraints read"

# Sum leakage and area by LEF class
set block [ord::get_db_block]
if {$leakage} {
  set scene [sta::cmd_scene]
  set sums [dict create CORE 0.0 BLOCK 0.0 OTHER 0.0]
  set counts [dict create CORE 0 BLOCK 0 OTHER 0]
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach instance [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $instance]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set group BLOCK
    } elseif {[$master getType] eq "CORE"} {
      set group CORE
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    } else {
      set group OTHER
    }
    set power [sta::instance_power $instance $scene]
    dict set sums $group [expr {[dict get $sums $group] + [lindex $power 2]}]
    dict incr counts $group
  }
  write_json $leakage_json [list \
    "\"stdcell_leakage_pw\": [json_number [expr {[dict get $sums CORE] * 1e12}]]" \
    "\"block_leakage_pw\": [json_number [expr {[dict get $sums BLOCK] * 1e12}]]" \
    "\"other_leakage_pw\": [json_number [expr {[dict get $sums OTHER] * 1e12}]]" \
    "\"stdcell_area_um2\": [json_number $area]" \
    "\"stdcell_count\": [dict get $counts CORE]" \
    "\"block_count\": [dict get $counts BLOCK]" \
    "\"other_count\": [dict get $counts OTHER]"]
  step "leakage summed over [llength [$block getInsts]] instances"
}

# Count drivers left without parasitics, which mean open or unrouted nets
set figures {}
set unannotated 0
sta::redirect_string_begin
set status [catch {report_parasitic_annotation} message]
set annotation [sta::redirect_string_end]
if {$status} {
  error "report_parasitic_annotation failed: $message"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
lappend figures "\"unannotated_drivers\": [expr {$unannotated + $partial}]"

if {$timing} {
  set setup_ws [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_ws [expr {[sta::worst_slack_cmd min] * 1e12}]
  lappend figures \
    "\"setup_ws_ps\": [json_number $setup_ws]" \
    "\"setup_wns_ps\": [json_number [expr {min(0.0, $setup_ws)}]]" \
    "\"setup_tns_ps\": [json_number [expr {[sta::total_negative_slack_cmd max] * 1e12}]]" \
    "\"setup_failing\": [sta::endpoint_violation_count max]" \
    "\"hold_ws_ps\": [json_number $hold_ws]" \
    "\"hold_wns_ps\": [json_number [expr {min(0.0, $hold_ws)}]]" \
    "\"hold_tns_ps\": [json_number [expr {[sta::total_negative_slack_cmd min] * 1e12}]]" \
    "\"hold_violations\": [sta::endpoint_violation_count min]"
  step "slack done"

  # Write every endpoint's slack, worst of rise and fall
  set stream [open $endpoints_tsv w]
  puts $stream "pin\tsetup_slack\thold_slack"
  set count 0
  foreach pin [sta::endpoints] {
    set row [db_pin_name $pin]
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e29} {
        append row "\t-"
      } else {
        append row "\t[format %.3f [expr {[sta::time_ui_sta $slack] * 1e12}]]"
      }
    }
    puts $stream $row
    incr count
  }
  close $stream
  lappend figures "\"endpoints\": $count"
  step "$count endpoints written"
}

# Check slew, capacitance and fanout against Liberty's and the SDC's limits
set_cmd_units -time ps -capacitance fF
foreach {check key unit} {-max_slew max_slew _ps -max_capacitance max_cap _ff -max_fanout max_fanout ""} {
  lassign [limit_check $check] over pin limit value
  lappend figures \
    "\"${key}_violations\": $over" \
    "\"${key}_worst_pin\": [expr {$pin eq "" ? "null" : [json_string $pin]}]" \
    "\"${key}_worst$unit\": [json_number $value]" \
    "\"${key}_limit$unit\": [json_number $limit]"
}
write_violators [file join [file dirname $endpoints_tsv] electrical_${mode}_${corner}.tsv]
step "electrical checks done"

write_json $result_json $figures
