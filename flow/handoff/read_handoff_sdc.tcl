# Hand-off constraints in a plain timer

source [file join [file dirname [info script]] sdc_session.tcl]
load_handoff_views

# Read the constraints, which must pass without a single message
set sdc $::env(HANDOFF_SDC)
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  puts "FAIL: [file tail $sdc] stops with: $error"
  exit 1
}
set faults [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if {[llength $faults]} {
  puts "FAIL: [llength $faults] messages while reading [file tail $sdc]"
  exit 1
}
puts "Read [file tail $sdc] without a message"

# Write its figures
write_handoff_figures $::env(HANDOFF_FIGURES) $::env(HANDOFF_FIGURE_CORNER)
puts "Wrote the figures of [file tail $sdc] at $::env(HANDOFF_FIGURE_CORNER)"
