proc cannot_run {text} {
  puts "FAIL bank abstract: cannot run: $text"
  exit 1
}

foreach name {DATABASE BANK_LEF BANK_MASTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set master_name $::env(BANK_MASTER)
set lef_path $::env(BANK_LEF)
foreach path [list $::env(DATABASE) $lef_path] {
  if {![file readable $path]} {
    cannot_run "cannot read $path"
  }
}

read_db $::env(DATABASE)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $master_name]
if {$master eq "NULL"} {
  cannot_run "the database holds no master $master_name"
}

proc box_text {box} {
  if {[$box isVia]} {
    return "via [[$box getTechVia] getName] [$box xMin] [$box yMin]"
  }
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# the database's master
set database_records [list "size [$master getWidth] [$master getHeight]"]
foreach box [$master getObstructions] {
  lappend database_records "obstruction [box_text $box]"
}
# The timer marks a pin that the library calls a clock CLOCK in the database when it reads the library, so CLOCK is
# read there as the LEF's SIGNAL.
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set use [string map {CLOCK SIGNAL} [$mterm getSigType]]
  lappend database_records "pin $pin [$mterm getIoType] $use"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend database_records "shape $pin [box_text $box]"
    }
  }
}

# the LEF's macro
proc lef_value {word where} {
  global dbu
  if {![string is double -strict $word]} {
    cannot_run "$where: $word is not a number"
  }
  set value [expr {$word * $dbu}]
  if {abs($value - round($value)) > 1e-6} {
    cannot_run "$where: $word is off the database grid"
  }
  return [expr {round($value)}]
}

set stream [open $lef_path]
set lines [split [read $stream] \n]
close $stream
set lef_records {}
set found 0
set inside 0
set pin ""
set in_port 0
set in_obstruction 0
set layer ""
set number 0
foreach raw $lines {
  incr number
  set where "$lef_path:$number"
  set words [regexp -all -inline {\S+} [string map {";" " ; "} $raw]]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  set keyword [lindex $words 0]
  if {!$inside} {
    if {$keyword eq "MACRO" && [lindex $words 1] eq $master_name} {
      if {$found} {
        cannot_run "$where: macro $master_name given twice"
      }
      set inside 1
      set found 1
    }
    continue
  }
  set ended [expr {[lindex $words end] eq ";"}]
  if {$keyword eq "END"} {
    if {[llength $words] == 2 && [lindex $words 1] eq $master_name && $pin eq "" && !$in_obstruction} {
      set inside 0
    } elseif {[llength $words] == 2 && $pin ne "" && [lindex $words 1] eq $pin && !$in_port} {
      lappend lef_records "pin $pin $direction $use"
      set pin ""
    } elseif {[llength $words] == 1 && $in_port} {
      set in_port 0
      set layer ""
    } elseif {[llength $words] == 1 && $in_obstruction} {
      set in_obstruction 0
      set layer ""
    } else {
      cannot_run "$where: unparsed END line"
    }
  } elseif {$pin eq "" && !$in_obstruction && $keyword in {PROPERTY FOREIGN SYMMETRY ORIGIN CLASS SITE SOURCE} && $ended} {
  } elseif {$pin eq "" && !$in_obstruction && $keyword eq "SIZE" && [llength $words] == 5 && [lindex $words 2] eq "BY"} {
    lappend lef_records "size [lef_value [lindex $words 1] $where] [lef_value [lindex $words 3] $where]"
  } elseif {$pin eq "" && !$in_obstruction && $keyword eq "PIN" && [llength $words] == 2} {
    set pin [lindex $words 1]
    set direction INPUT
    set use SIGNAL
  } elseif {$pin eq "" && !$in_obstruction && $keyword eq "OBS" && [llength $words] == 1} {
    set in_obstruction 1
  } elseif {$pin ne "" && !$in_port && $keyword eq "DIRECTION" && [llength $words] == 3 && $ended} {
    set direction [lindex $words 1]
  } elseif {$pin ne "" && !$in_port && $keyword eq "USE" && [llength $words] == 3 && $ended} {
    set use [lindex $words 1]
  } elseif {$pin ne "" && !$in_port && $keyword eq "SHAPE" && [llength $words] == 3 && $ended} {
  } elseif {$pin ne "" && !$in_port && $keyword eq "PORT" && [llength $words] == 1} {
    set in_port 1
  } elseif {($in_port || $in_obstruction) && $keyword eq "LAYER" && [llength $words] == 3 && $ended} {
    set layer [lindex $words 1]
  } elseif {($in_port || $in_obstruction) && $layer ne "" && $keyword eq "RECT" && [llength $words] == 6 && $ended} {
    lassign [lmap word [lrange $words 1 4] { lef_value $word $where }] x1 y1 x2 y2
    set text "$layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]"
    if {$in_port} {
      lappend lef_records "shape $pin $text"
    } else {
      lappend lef_records "obstruction $text"
    }
  } else {
    cannot_run "$where: unparsed line: [string trim $raw]"
  }
}
if {!$found} {
  cannot_run "$lef_path holds no macro $master_name"
}
if {$inside} {
  cannot_run "$lef_path: macro $master_name has no END"
}

# both as multisets
proc counts {records} {
  set result [dict create]
  foreach record $records {
    dict incr result $record
  }
  return $result
}
set database_counts [counts $database_records]
set lef_counts [counts $lef_records]
set differences 0
foreach {source counts other_counts other} [list database $database_counts $lef_counts LEF \
    LEF $lef_counts $database_counts database] {
  foreach record [lsort [dict keys $counts]] {
    set extra [expr {[dict get $counts $record] - ([dict exists $other_counts $record] ? \
      [dict get $other_counts $record] : 0)}]
    if {$extra > 0} {
      puts "difference: $record: $extra in the $source and not in the $other"
      incr differences $extra
    }
  }
}

set pins 0
set shapes 0
set obstructions 0
foreach record $lef_records {
  switch [lindex $record 0] {
    pin { incr pins }
    shape { incr shapes }
    obstruction { incr obstructions }
  }
}
puts "bank abstract: $master_name in $::env(DATABASE) against $lef_path: $pins pins, $shapes pin shapes and\
  $obstructions obstruction shapes in the LEF, [llength $database_records] records of the database and\
  [llength $lef_records] of the LEF compared"
if {$differences > 0} {
  puts "FAIL bank abstract: $differences differences"
  exit 1
}
puts "PASS bank abstract: the database holds the LEF's size, pins and shapes of $master_name"
