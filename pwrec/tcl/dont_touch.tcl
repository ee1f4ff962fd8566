# Dont-touch nets and their wires

namespace eval dont_touch {
  variable guides
  variable wires
  array set guides {}
  array set wires {}
}

# Every routed shape of a net, one sorted line each: the wire's segments,
# patches and vias, then its special wires, so that a wire held as special
# reads differently from the wire it came from.
proc dont_touch::shapes {net} {
  set lines {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend lines "wire via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        } else {
          lappend lines "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend lines "special via [$via getName] [$box getViaXY]"
      } else {
        lappend lines "special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $lines]
}

# Driver and sink pins of a net, sorted
proc dont_touch::pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]:[$bterm getIoType]"
  }
  return [lsort $pins]
}

proc dont_touch::nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The detailed router routes no special net and takes its special wires as
# fixed shapes. A net is held by copying its wire into special wires and
# marking it special, so that its neighbours route around it. The copies
# keep a shape type other than NONE, which the router reads without
# line-end extension. The router destroys the regular wire of a special net
# and stops on its route guides (DRT-0218), so both are set aside until the
# net is released. It also computes no access for the pins of a special net
# and then stops (DRT-0300) or crashes on writing back their old access
# points, so those are cleared and the router's pin access of the start is
# not kept for these pins. A net that is special already is left as it is.
proc dont_touch::hold {net} {
  variable guides
  variable wires
  if {[$net isSpecial]} {
    return
  }
  set kept {}
  foreach guide [$net getGuides] {
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                    [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set guides([$net getName]) $kept
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  set wires([$net getName]) $wire
  if {$wire eq "NULL"} {
    $net setSpecial
    return
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        continue
      }
      set layer [$shape getTechLayer]
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set horizontal [expr {$x2 - $x1 > $y2 - $y1 ||
                            ($x2 - $x1 == $y2 - $y1 && [$layer getDirection] eq "HORIZONTAL")}]

      # The router keeps a centre line and a width, so an odd width grows by one unit.
      if {$horizontal} {
        if {($y2 - $y1) % 2} {
          incr y2
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $::odb::dbSBox_HORIZONTAL
      } else {
        if {($x2 - $x1) % 2} {
          incr x2
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $::odb::dbSBox_VERTICAL
      }
    }
  }
  set wires([$net getName]) $wire
  $wire detach
  $net setSpecial
}

proc dont_touch::release {net} {
  variable guides
  variable wires
  if {![info exists wires([$net getName])]} {
    return
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire $wires([$net getName])
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach kept $guides([$net getName]) {
    lassign $kept layer via_layer box congested jumper on_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
  unset wires([$net getName]) guides([$net getName])
}

# Dont-touch table of a judged database
#
# Run on its own, this file reads the database and the constraints of every
# mode that a judgement used (its scenario settings files), marks the
# instances that match the configured patterns, and writes one row for each
# pin and routed shape of every dont-touch net, and for the master and
# placement of every dont-touch instance.
if {[info exists table_file]} {
  proc dont_touch::fail {message} {
    puts "pwrec dont-touch: failed: $message"
    exit 4
  }

  # Constraint files run at global level and may set names that this
  # script also uses, so every global scalar is restored after each mode.
  proc dont_touch::read_mode {mode_name sdc_files mode_vars} {
    set saved {}
    foreach name [info globals] {
      if {[info exists ::$name] && ![array exists ::$name]} {
        dict set saved $name [set ::$name]
      }
    }
    set ::env(SIGNOFF_MODE) $mode_name
    foreach {name value} $mode_vars {
      set ::$name $value
      set ::env($name) $value
    }
    foreach file $sdc_files {
      read_sdc -mode $mode_name $file
    }
    dict for {name value} $saved {
      set ::$name $value
    }
  }

  # Collect the database, one corner and every mode from the settings
  set database ""
  set corner_liberty {}
  set modes [dict create]
  foreach file $settings_files {
    set reader [interp create]
    if {[catch {$reader eval [list source $file]} message]} {
      dont_touch::fail "cannot read $file: $message"
    }
    foreach name {odb liberty mode sdc mode_vars} {
      if {![$reader eval [list info exists $name]]} {
        dont_touch::fail "$file sets no $name"
      }
    }
    set odb [$reader eval {set odb}]
    if {$database eq ""} {
      set database $odb
      set corner_liberty [$reader eval {set liberty}]
    } elseif {$odb ne $database} {
      dont_touch::fail "$file judges $odb, not $database"
    }
    dict set modes [$reader eval {set mode}] [list [$reader eval {set sdc}] [$reader eval {set mode_vars}]]
    interp delete $reader
  }
  if {$database eq ""} {
    dont_touch::fail "no settings file given"
  }

  # Load the database and the constraints of each mode
  suppress_message STA 1212
  foreach file $corner_liberty {
    read_liberty $file
  }
  read_db $database
  dict for {mode_name constraints} $modes {
    dont_touch::read_mode $mode_name {*}$constraints
  }

  # Mark the configured instance patterns in memory only
  set block [ord::get_db_block]
  if {![info exists dont_touch_patterns]} {
    set dont_touch_patterns {}
  }
  set marked 0
  if {[llength $dont_touch_patterns] > 0} {
    foreach inst [$block getInsts] {
      foreach pattern $dont_touch_patterns {
        if {[string match $pattern [$inst getName]]} {
          $inst setDoNotTouch 1
          incr marked
          break
        }
      }
    }
  }
  puts "pwrec dont-touch: [llength $dont_touch_patterns] configured patterns match $marked instances"

  # Write the rows
  set stream [open $table_file.part w]
  puts $stream "kind\tname\titem"
  set net_count 0
  foreach net [dont_touch::nets $block] {
    set name [$net getName]
    foreach pin [dont_touch::pins $net] {
      puts $stream "net\t$name\tpin $pin"
    }
    foreach shape [dont_touch::shapes $net] {
      puts $stream "net\t$name\tshape $shape"
    }
    incr net_count
  }
  set inst_count 0
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    puts $stream "inst\t$name\tmaster [[$inst getMaster] getName]"
    puts $stream "inst\t$name\tplace [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    incr inst_count
  }
  close $stream
  file rename -force $table_file.part $table_file
  puts "pwrec dont-touch: $net_count nets and $inst_count instances in [file tail $table_file]"
}
