# ============================================================================
# power_sources.tcl    Write supply feed points for sign-off
# ============================================================================

# Writes feed points in the form that a sign-off configuration includes, and
# says so when the committed copy differs from them.
proc write_power_sources {path committed title note sources} {
  set rule [string repeat = 76]
  set text "# $rule\n# power_sources.toml    $title\n# $rule\n\n# $note\n\n\[power\]\n"
  foreach net {VDD VSS} {
    append text "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]\n"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file

  set old ""
  if {[file exists $committed]} {
    set file [open $committed]
    set old [read $file]
    close $file
  }
  if {$old ne $text} {
    puts "power sources: $committed differs from the feed points in $path"
  }
}
