# ============================================================================
# eco_route.tcl : detailed route of an ECO, with a whole route as fallback
# ============================================================================

# The detailed router of an ECO routes the nets that the ECO touched against
# the wires that it kept. In runs P8, P9 and P14 at the top and in the
# tile's ECO of the build of 2026-12-23 it stopped on a pin without an
# access point (DRT-1231) of a net that the ECO had not touched, though the
# router's own pin access had found an access point on every pin
# (stdCellPinNoAp 0). Routed again from their guides, with every signal and
# clock wire taken off, the same nets then routed with no stop and no
# violation (the top's first ECO session of P14, 17 minutes).

# Takes the wires off every signal and clock net; returns their count
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Routes the design, and on DRT-1231 takes every wire off and routes it all
# again from the guides, once. With route_all at 1 the wires are taken off
# first. Any other stop, or a second one, is an error.
proc eco_detailed_route {drc_report route_log route_all} {
  if {$route_all} {
    puts "nets whose wires were taken off to be routed again from their guides: [destroy_signal_wires]"
  }
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  set stopped_on_access 0
  if {$failed} {
    set handle [open $route_log]
    set stopped_on_access [regexp {DRT-1231} "[read $handle] $message"]
    close $handle
  }
  if {$failed && !$route_all && $stopped_on_access} {
    puts "detailed route of the touched nets stopped on a pin without an access point ($message);\
          every net is routed again from its guides: [destroy_signal_wires] nets"
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  }
  if {$failed} {
    error "detailed route of the ECO stopped: $message"
  }
}
