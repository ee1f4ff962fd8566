# pwrec timer server

set pwrec_dir [file dirname [file normalize [info script]]]
source [file join $pwrec_dir common.tcl]
source [file join $pwrec_dir export.tcl]

# Write every pin over a slew, capacitance or fanout limit, with its net
proc pwrec::write_violators {path} {
  set rows {}
  set counts [dict create slew 0 cap 0 fanout 0]
  foreach {check option} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
    set text [pwrec::capture {
      report_check_types $option -violators -max_count 1000000000 -no_line_splits -digits 4
    }]
    foreach line [split $text "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if { [lindex $words end] ne "(VIOLATED)" } {
        continue
      }
      set numbers [lrange $words end-3 end-1]
      if { [llength $words] == 4 } {
        set numbers [concat [lrange $words 1 2] [expr { [lindex $words 1] - [lindex $words 2] }]]
      }
      foreach number $numbers {
        if { ![string is double -strict $number] } {
          pwrec::fail "cannot read the $check violator line: $line"
        }
      }
      set pin [sta::find_pin [lindex $words 0]]
      if { $pin eq "NULL" || $pin eq "" } {
        pwrec::fail "$check violator [lindex $words 0] is not a pin"
      }
      set net [pwrec::sta_net_of $pin]
      set net_name "-"
      if { $net ne "NULL" && $net ne "" } {
        set net_name [[sta::sta_to_db_net $net] getName]
      }
      lappend rows [join [concat $check [list [pwrec::db_pin_name $pin] $net_name] $numbers] "\t"]
      dict incr counts $check
    }
  }
  pwrec::write_lines $path {check pin net limit value slack} $rows
  return $counts
}

proc pwrec::dispatch {words} {
  set command [lindex $words 0]
  set args [lrange $words 1 end]
  set usage {
    load 1 export 1 export_pins 2 cells 1 endpoints 1 apply 1 revert 1 revert_edit 1
    removals 1 read_parasitics 1 wns_tns 0 failing 1 check_types 0 leakage 0 slack 1 path_cells 2
    write_db 1 master 1 violators 1 ping 0 quit 0
  }
  if { ![dict exists $usage $command] } {
    pwrec::fail "unknown command '$command'"
  }
  if { [llength $args] != [dict get $usage $command] } {
    pwrec::fail "$command takes [dict get $usage $command] arguments, got [llength $args]"
  }
  switch -- $command {
    load { return [pwrec::load {*}$args] }
    export { return [pwrec::export {*}$args] }
    export_pins { return [pwrec::export_pins {*}$args] }
    cells { return [pwrec::export_cells {*}$args] }
    endpoints { return [pwrec::write_endpoints {*}$args] }
    apply {
      pwrec::require_loaded
      pwrec::invalidate_index
      return [pwrec::apply_changes {*}$args]
    }
    revert - revert_edit {
      pwrec::require_loaded
      pwrec::invalidate_index
      return [pwrec::revert_changes {*}$args]
    }
    removals { return [pwrec::write_removals {*}$args] }
    read_parasitics {
      pwrec::require_loaded
      return [pwrec::read_parasitics {*}$args]
    }
    wns_tns { return [pwrec::wns_tns] }
    failing { return [pwrec::write_failing {*}$args] }
    check_types { return [pwrec::check_types] }
    leakage { return [pwrec::leakage] }
    slack { return [pwrec::slack {*}$args] }
    path_cells { return [pwrec::path_cells {*}$args] }
    write_db { return [pwrec::write_database {*}$args] }
    violators {
      pwrec::require_loaded
      return [pwrec::write_violators {*}$args]
    }
    master {
      pwrec::require_loaded
      set inst [pwrec::find_inst [lindex $args 0] "master"]
      return [list master [[$inst getMaster] getName]]
    }
    ping { return [list scenario $pwrec::scenario] }
    quit { return {} }
  }
}

# Each request is one line, "SEQUENCE COMMAND ARGS...", as a Tcl list. The
# reply is one line that begins with the sentinel; the log lines before it
# are whatever the tools printed.
fconfigure stdin -translation auto -encoding utf-8
fconfigure stdout -encoding utf-8
puts "@@pwrec ready"
flush stdout

while { [gets stdin line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  set started [clock milliseconds]
  if { [catch {lrange $line 0 end} words] || [llength $words] < 2 } {
    puts "@@pwrec - error [list "malformed request: $line"]"
    flush stdout
    continue
  }
  set sequence [lindex $words 0]
  set status [catch {pwrec::dispatch [lrange $words 1 end]} result options]
  set elapsed [expr { [clock milliseconds] - $started }]
  if { $status == 0 } {
    # OpenROAD's stdout drops part of a line beyond about 12 kB, so a
    # long reply goes through a file
    set reply [list $result]
    if { [string length $reply] > 8000 } {
      set path [file normalize "reply.[pid].$sequence.txt"]
      set stream [open $path w]
      fconfigure $stream -encoding utf-8
      puts -nonewline $stream $reply
      close $stream
      puts "@@pwrec $sequence file $elapsed [list $path]"
    } else {
      puts "@@pwrec $sequence ok $elapsed $reply"
    }
  } else {
    puts stderr [dict get $options -errorinfo]
    puts "@@pwrec $sequence error $elapsed [list [string map {"\n" " | "} $result]]"
  }
  flush stdout
  flush stderr
  if { [lindex $words 1] eq "quit" } {
    break
  }
}
exit 0
