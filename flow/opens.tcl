source [file dirname [info script]]/load.tcl

# OPEN NETS
# Extracts a routed database in a session of its own and lists every driver
# whose net the extracted wires join to only part of its pins, one line each
# (instance and pin as the database names them, a tab between). Drivers with
# no extracted wire at all (tie cells, open outputs) are not listed. On route
# 11's ECO database it listed clock_trunk_2/X, wire54636/X and
# max_length54637/X, whose nets had lost Metal4 segments in the ECO's routing
# (runs/closure_3.rst).
set stage $::env(EXTRACT_STAGE)
set list_path $::env(OPENS_FILE)
file delete $list_path
read_db $::env(FLOW_BUILD)/$stage.odb

# The timing setup stops on partly annotated drivers after it has read the
# SPEF files; any other failure ends this check as failed.
if {[catch {timing_parasitics $::env(FLOW_BUILD)/parasitics_$stage} message]} {
  if {![regexp {^\d+ drivers partially without parasitics$} $message]} {
    error $message
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers\.} $report -> count]} {
  error "cannot read report_parasitic_annotation: [string range $report 0 400]"
}
set lines [split $report \n]
set start [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.}]
set drivers {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
    break
  }
}
if {[llength $drivers] != $count} {
  error "report_parasitic_annotation counts $count partly annotated drivers, [llength $drivers] listed"
}
set handle [open $list_path w]
foreach name $drivers {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  puts $handle "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
  puts "open: $name"
}
close $handle
puts "opens: [llength $drivers] drivers with part of their net open"
