# INPUT OF THE FIFTH ECO ROUND'S FIRST SESSION: A HELD CLOCK NET LEFT OPEN
# BY THE ROUND'S ROUTING
# Runs the fifth round's script (CASE_SCRIPT, flow/eco5.tcl) as the stage
# runs it, on the fourth round's database, with one change: right after the
# first detailed routing of the session, the wire of CASE_NET, a net with a
# non-default rule that the round holds FIXED, is taken away. The router
# has read the net as FIXED in that routing, so the open net step's two
# rounds cannot route it (design review P41): the round must write
# eco5_resume.odb and go on in a new session of its own, which runs the
# stage's script without this change. Used by make eco5-case.
set case_script [file normalize $::env(CASE_SCRIPT)]
set ::eco5_case_net $::env(CASE_NET)
set ::eco5_case_cut 0

rename detailed_route eco5_case_detailed_route
proc detailed_route {args} {
  eco5_case_detailed_route {*}$args
  if {$::eco5_case_cut} return
  set ::eco5_case_cut 1
  set net [[ord::get_db_block] findNet $::eco5_case_net]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    error "$::eco5_case_net is not a routed net with a non-default rule"
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco5 case: $::eco5_case_net without its wire after the first detailed routing"
}

source $case_script
