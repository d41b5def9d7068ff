# a routed net's wire waits in the net's global-wire slot while a step that takes up wires runs
proc keep_wire {net} {
  set copy [odb::dbWire_create $net 1]
  $copy append [$net getWire]
  return $copy
}

# the kept wire back in place of any the net has now; returns the wire
proc put_back_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net 0]
  $wire append [$net getGlobalWire]
  odb::dbWire_destroy [$net getGlobalWire]
  return $wire
}
