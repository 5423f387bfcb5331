# A wire whose segment carries a property (as the extractor numbers its
# resistor segments in the wire). The encoder writes every property as 0,
# so the stream differs and the step must stop.
# expect: differs from the old one beyond the type
set nets [list [wire_net wire_type_property {
  $e newPath $::metal2 ROUTED
  $e addPoint 20000 20000
  $e addPoint 60000 20000
}]]
set wire [[lindex $nets 0] getWire]
for {set i 0} {$i < [$wire length]} {incr i} {
  if {([$wire getOpcode $i] & 0x1F) == 12} {
    $wire setProperty [expr {$i - 1}] 7
  }
}
