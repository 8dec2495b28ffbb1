# one line an item, and a last line with the check's name that make looks for
set failures {}
proc result {item ok text} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    lappend ::failures $item
  }
}

proc finish {} {
  if {[llength $::failures]} {
    puts "$::check_name FAIL: [join [lsort -unique $::failures]]"
    exit 1
  }
  puts "$::check_name PASS"
}

proc stop {item text} {
  result $item 0 $text
  finish
}

# the text that a command reports, and whether it failed
proc capture {command text_name} {
  upvar 1 $text_name text
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text $error
  }
  return $failed
}

# a view is read without a single warning
proc quietly {item command} {
  if {[capture $command messages] || [regexp -line {^(Warning|Error).*$} $messages line]} {
    stop $item [expr {[info exists line] ? $line : $messages}]
  }
}
