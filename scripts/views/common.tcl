# Shared by the checks of the hand-off views

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

proc read_file {path} {
  set handle [open [existing $path]]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# One timer session in a process of its own. A crash, a time-out or a session that
# stops before its last line is an error, and the caller's report then has no verdict.
proc run_session {tool script log variables} {
  set command [list env {*}$variables timeout [required CHECK_TIMEOUT] $tool -no_init -no_splash -threads 4 -exit $script]
  set status [catch {exec {*}$command > $log 2>@1}]
  set text [read_file $log]
  if {$status || ![string match "*session finished*" $text]} {
    error "session [file tail $log] did not finish, see $log:\n[exec tail -5 $log]"
  }
  return $text
}

# Warnings and errors that a session printed
proc complaints {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(\[?(WARNING|ERROR)|Warning|Error)}]
}

# Report lines go to the terminal and to the report file.
proc open_report {name} {
  set ::report_name $name
  file mkdir [required CHECK_OUT]
  set ::report [open [required CHECK_OUT]/$name.rpt w]
}

proc say {{line ""}} {
  puts $line
  puts $::report $line
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat - $width]
  }
  foreach row [list $header $rule {*}$rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    say [string trimright [join $cells "  "]]
  }
}

proc verdict {misses} {
  say
  if {$misses} {
    say "$::report_name: FAIL ($misses [expr {$misses == 1 ? "miss" : "misses"}])"
  } else {
    say "$::report_name: PASS"
  }
  close $::report
  exit [expr {$misses ? 1 : 0}]
}
