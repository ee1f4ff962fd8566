# pwrec timer helpers

namespace eval pwrec {
  variable scenario ""
  variable role ""
  variable spef ""
  variable loaded 0
  variable database ""
  variable removed
  array set removed {}
}

proc pwrec::fail {message} {
  return -code error "pwrec: $message"
}

proc pwrec::block {} {
  set block [ord::get_db_block]
  if { $block eq "NULL" || $block eq "" } {
    pwrec::fail "no database is loaded"
  }
  return $block
}

proc pwrec::write_lines {path header rows} {
  set channel [open $path.tmp w]
  fconfigure $channel -buffering full -buffersize 1048576 -translation lf
  puts $channel [join $header "\t"]
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  file rename -force $path.tmp $path
}

proc pwrec::capture {script} {
  # Always end the redirection, or every later report would vanish
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if { $status != 0 } {
    return -options $options $result
  }
  return $text
}

# Number formatting

proc pwrec::finite {value} {
  expr { [string is double -strict $value] && $value == $value
         && abs($value) < 1e29 }
}

proc pwrec::number {value} {
  if { ![pwrec::finite $value] } {
    return "-"
  }
  return [format %.4f $value]
}

# Scenario loading

proc pwrec::load {settings_file} {
  variable scenario
  variable role
  variable spef
  variable loaded
  variable database

  if { $loaded } {
    pwrec::fail "scenario $scenario is already loaded"
  }
  if { ![file readable $settings_file] } {
    pwrec::fail "cannot read load settings $settings_file"
  }
  set settings [dict create threads 1 vars {} dont_touch {} sdc {} macro_liberty {}]
  set channel [open $settings_file r]
  set settings [dict merge $settings [read $channel]]
  close $channel
  foreach key {scenario role liberty database set_rc spef} {
    if { ![dict exists $settings $key] } {
      pwrec::fail "load settings $settings_file lack '$key'"
    }
  }
  set scenario [dict get $settings scenario]
  set role [dict get $settings role]
  set spef [dict get $settings spef]
  set database [dict get $settings database]
  foreach path [concat [dict get $settings liberty] [dict get $settings macro_liberty] \
                  [list [dict get $settings database] [dict get $settings set_rc] $spef] \
                  [dict get $settings sdc]] {
    if { ![file readable $path] } {
      pwrec::fail "input file $path is missing or unreadable"
    }
  }

  set_thread_count [dict get $settings threads]

  # Read exactly one corner, all flavors plus the macro views
  foreach path [concat [dict get $settings liberty] [dict get $settings macro_liberty]] {
    read_liberty $path
  }
  read_db [dict get $settings database]
  uplevel #0 [list source [dict get $settings set_rc]]
  read_spef $spef

  # Set the mode variables, then source its constraints
  dict for {name value} [dict get $settings vars] {
    set ::$name $value
    set ::env($name) $value
  }
  foreach path [dict get $settings sdc] {
    uplevel #0 [list source $path]
  }

  # Report in ps, fF and pW from here on, whatever the constraints assumed
  set_cmd_units -time ps -capacitance fF -power pW

  # Mark configured dont-touch instances in memory only
  set marked 0
  set patterns [dict get $settings dont_touch]
  if { [llength $patterns] > 0 } {
    foreach inst [[pwrec::block] getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          $inst setDoNotTouch 1
          incr marked
          break
        }
      }
    }
  }

  # Time the design once so that load reports a settled timer
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

  set unannotated 0
  set annotation [pwrec::capture { report_parasitic_annotation }]
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

  set loaded 1
  return [list scenario $scenario role $role \
            instances [llength [[pwrec::block] getInsts]] \
            unannotated $unannotated dont_touch_marked $marked \
            wns [pwrec::number $wns]]
}

proc pwrec::require_loaded {} {
  variable loaded
  if { !$loaded } {
    pwrec::fail "no scenario loaded, send load first"
  }
}

# Change lists

proc pwrec::read_changes {path} {
  if { ![file readable $path] } {
    pwrec::fail "cannot read change list $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel

  set edits {}
  set number 0
  set removal_seen 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trimright $line "\r"]
    if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [string first "\t" $line] >= 0 } {
      set fields [split $line "\t"]
    } else {
      set fields [regexp -all -inline {\S+} $line]
    }
    if { [llength $fields] != 4 } {
      pwrec::fail "$path:$number: expected 4 tab-separated fields, found [llength $fields]"
    }
    lassign $fields kind inst from to
    switch -- $kind {
      vt - size {
        if { $removal_seen } {
          pwrec::fail "$path:$number: swap after a removal"
        }
      }
      remove {
        set removal_seen 1
      }
      default {
        pwrec::fail "$path:$number: unknown edit kind '$kind'"
      }
    }
    lappend edits [list $number $kind $inst $from $to]
  }
  return $edits
}

proc pwrec::find_inst {name where} {
  set inst [[pwrec::block] findInst $name]
  if { $inst eq "NULL" || $inst eq "" } {
    pwrec::fail "$where: instance $name is not in the database"
  }
  return $inst
}

proc pwrec::find_master {name where} {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" || $master eq "" } {
    pwrec::fail "$where: master $name is not in the libraries"
  }
  return $master
}

proc pwrec::swap {inst master_name where} {
  set master [pwrec::find_master $master_name $where]
  if { ![$inst swapMaster $master] } {
    pwrec::fail "$where: swapMaster of [$inst getName] to $master_name failed"
  }
}

proc pwrec::buffer_pins {inst where} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set mterm [$iterm getMTerm]
    switch -- [$mterm getIoType] {
      INPUT { lappend input $iterm }
      OUTPUT { lappend output $iterm }
    }
  }
  if { [llength $input] != 1 || [llength $output] != 1 } {
    pwrec::fail "$where: [$inst getName] is not a one-input, one-output buffer"
  }
  return [list [lindex $input 0] [lindex $output 0]]
}

proc pwrec::removable_buffer {inst where} {
  set name [$inst getName]
  lassign [pwrec::buffer_pins $inst $where] input_iterm output_iterm
  set in_net [$input_iterm getNet]
  set out_net [$output_iterm getNet]
  if { $in_net eq "NULL" || $out_net eq "NULL" } {
    pwrec::fail "$where: buffer $name has an unconnected pin"
  }
  if { [llength [$out_net getBTerms]] > 0 } {
    pwrec::fail "$where: buffer $name drives a top-level port"
  }
  return [list $input_iterm $output_iterm $in_net $out_net]
}

proc pwrec::remove_buffer {inst where} {
  variable removed
  set name [$inst getName]
  lassign [pwrec::removable_buffer $inst $where] input_iterm output_iterm in_net out_net

  # Record everything that revert needs to rebuild the buffer
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if { $iterm eq $output_iterm } {
      continue
    }
    lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set location [$inst getLocation]
  set removed($name) [dict create \
    master [[$inst getMaster] getName] \
    x [lindex $location 0] y [lindex $location 1] \
    orient [$inst getOrient] status [$inst getPlacementStatus] \
    dont_touch [$inst isDoNotTouch] \
    input_pin [[$input_iterm getMTerm] getName] \
    output_pin [[$output_iterm getMTerm] getName] \
    in_net [$in_net getName] out_net [$out_net getName] \
    out_sig_type [$out_net getSigType] sinks $sinks]

  # Move every sink to the input net, then drop the buffer and its net
  foreach sink $sinks {
    lassign $sink sink_inst sink_pin
    set iterm [[pwrec::find_inst $sink_inst $where] findITerm $sink_pin]
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc pwrec::live_net {name where through_name} {
  # A later removal may have merged the net away; its buffer's input net
  # now carries what the net did.
  variable removed
  upvar 1 $through_name through
  set block [pwrec::block]
  set seen {}
  while { [set net [$block findNet $name]] eq "NULL" } {
    set next ""
    foreach other [array names removed] {
      if { [dict get $removed($other) out_net] eq $name } {
        set next [dict get $removed($other) in_net]
        lappend through $other
        break
      }
    }
    if { $next eq "" || [lsearch -exact $seen $name] >= 0 } {
      pwrec::fail "$where: net $name is gone"
    }
    lappend seen $name
    set name $next
  }
  return $net
}

proc pwrec::live_sinks {sinks new_net chain_name} {
  # A sink that is the input of another removed buffer stands for that
  # buffer's own sinks, which now hang on the same net.
  variable removed
  upvar 1 $chain_name chain
  set pins {}
  foreach sink $sinks {
    lassign $sink sink_inst sink_pin
    if { [info exists removed($sink_inst)]
         && [dict get $removed($sink_inst) input_pin] eq $sink_pin } {
      lappend chain $sink_inst
      dict set removed($sink_inst) in_net [$new_net getName]
      set pins [concat $pins [pwrec::live_sinks [dict get $removed($sink_inst) sinks] $new_net chain]]
    } else {
      lappend pins $sink
    }
  }
  return $pins
}

proc pwrec::restore_buffer {name where} {
  variable removed
  if { ![info exists removed($name)] } {
    pwrec::fail "$where: buffer $name was not removed in this session"
  }
  set record $removed($name)
  set block [pwrec::block]
  if { [$block findInst $name] ne "NULL" } {
    pwrec::fail "$where: instance $name already exists"
  }
  set through {}
  set in_net [pwrec::live_net [dict get $record in_net] $where through]

  set master [pwrec::find_master [dict get $record master] $where]
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    pwrec::fail "$where: cannot re-create instance $name"
  }
  $inst setOrient [dict get $record orient]
  $inst setLocation [dict get $record x] [dict get $record y]
  $inst setPlacementStatus [dict get $record status]
  if { [dict get $record dont_touch] } {
    $inst setDoNotTouch 1
  }

  set out_net [odb::dbNet_create $block [dict get $record out_net]]
  if { $out_net eq "NULL" } {
    pwrec::fail "$where: cannot re-create net [dict get $record out_net]"
  }
  $out_net setSigType [dict get $record out_sig_type]
  [$inst findITerm [dict get $record input_pin]] connect $in_net
  [$inst findITerm [dict get $record output_pin]] connect $out_net
  set chain {}
  set sinks [pwrec::live_sinks [dict get $record sinks] $out_net chain]
  foreach sink $sinks {
    lassign $sink sink_inst sink_pin
    set iterm [[pwrec::find_inst $sink_inst $where] findITerm $sink_pin]
    $iterm disconnect
    $iterm connect $out_net
  }
  unset removed($name)

  # A buffer removed after this one, which took these sinks over, now
  # drives this buffer's input instead.
  set input [list $name [dict get $record input_pin]]
  foreach other $through {
    set kept {}
    set taken 0
    foreach sink [dict get $removed($other) sinks] {
      if { [lsearch -exact $sinks $sink] >= 0 } {
        set taken 1
      } else {
        lappend kept $sink
      }
    }
    if { $taken } {
      lappend kept $input
      dict set removed($other) sinks $kept
    }
  }
}

proc pwrec::write_removals {path} {
  variable removed
  set rows {}
  foreach name [lsort [array names removed]] {
    set record $removed($name)
    lappend rows [join [list $name [dict get $record master] [dict get $record input_pin] \
                          [dict get $record output_pin] [dict get $record in_net] \
                          [dict get $record out_net]] "\t"]
  }
  pwrec::write_lines $path {inst master input_pin output_pin in_net out_net} $rows
  return [list removals [llength $rows]]
}

proc pwrec::read_parasitics {path} {
  if { ![file readable $path] } {
    pwrec::fail "cannot read parasitics $path"
  }
  read_spef $path
  return [list read $path]
}

proc pwrec::apply_changes {path} {
  set edits [pwrec::read_changes $path]

  # Check every line before the first edit so that a bad list changes nothing
  foreach edit $edits {
    lassign $edit number kind name from to
    set where "$path:$number"
    set inst [pwrec::find_inst $name $where]
    set master [[$inst getMaster] getName]
    if { $master ne $from } {
      pwrec::fail "$where: $name has master $master, the change list expects $from"
    }
    if { $kind eq "remove" } {
      pwrec::removable_buffer $inst $where
    } else {
      pwrec::find_master $to $where
    }
  }

  set swaps 0
  set removals 0
  foreach edit $edits {
    lassign $edit number kind name from to
    set where "$path:$number"
    set inst [pwrec::find_inst $name $where]
    if { $kind eq "remove" } {
      pwrec::remove_buffer $inst $where
      incr removals
    } else {
      pwrec::swap $inst $to $where
      incr swaps
    }
  }
  return [list swaps $swaps removals $removals]
}

proc pwrec::revert_changes {path} {
  variable spef
  set edits [pwrec::read_changes $path]

  # Undo in reverse order, removals first
  set swaps 0
  set removals 0
  foreach edit [lreverse $edits] {
    lassign $edit number kind name from to
    set where "$path:$number"
    if { $kind eq "remove" } {
      pwrec::restore_buffer $name $where
      incr removals
    } else {
      set inst [pwrec::find_inst $name $where]
      set master [[$inst getMaster] getName]
      if { $master ne $to } {
        pwrec::fail "$where: $name has master $master, revert expects $to"
      }
      pwrec::swap $inst $from $where
      incr swaps
    }
  }

  # A re-created net has no parasitics. Read the start SPEF again to
  # restore them, since swaps leave every net as it was extracted.
  if { $removals > 0 } {
    read_spef $spef
  }
  return [list swaps $swaps removals $removals]
}
