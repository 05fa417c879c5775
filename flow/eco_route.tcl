# ============================================================================
# eco_route.tcl : detailed route of an ECO, with a whole route as fallback
# ============================================================================

# The detailed router of an ECO routes the nets that the ECO touched against
# the wires that it kept. In runs P8, P9 and P14 at the top and in the
# tile's ECO of the build of 2026-12-23 it stopped on a pin without an
# access point (DRT-1231) of a net that the ECO had not touched, though the
# router's own pin access had found an access point on every pin
# (stdCellPinNoAp 0). Routed again from their guides with every signal and
# clock wire taken off first, the same nets then routed with no stop and no
# violation (the top's first ECO session of P14, 17 minutes; that tile's
# ECO database, in a session of its own, six passes). A whole route in the
# session whose route had stopped did not always end so: the top's SS
# session of P14 ended clean, the tile's stopped moving at 501 violations.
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

# Nets named in a router's violation report lose their wires. With a halo
# (um), so do the nets of every cell that lies within it of a violation's
# box, except nets of more than 30 pins, so that a violation against a
# wire that the router keeps each time gets room.
proc clear_violations {report {halo 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cleared 0
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
  set boxes {}
  foreach {-> x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
    lappend boxes [list [expr {($x1 - $halo) * $dbu}] [expr {($y1 - $halo) * $dbu}] \
                        [expr {($x2 + $halo) * $dbu}] [expr {($y2 + $halo) * $dbu}]]
  }
  set nets {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {$halo > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set ibox [$inst getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$ibox xMax] < $x1 || [$ibox xMin] > $x2 || [$ibox yMax] < $y1 || [$ibox yMin] > $y2} continue
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [llength [$net getITerms]] <= 30} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Violations left at the end are cleared the same way and routed again.
# In run P9 the SS session ended its route with 20 shorts and spacing
# violations that stayed after their own nets were routed once more, so
# later rounds also free the wires of the cells around each violation.
# Returns the violations left.
#
# With handoff at 1, a round that leaves as many violations as it found ends
# the rounds, and the violations go to the next session, which clears both
# sides of each before its own route. The top's SS session of P15 stuck at
# 38 M2 shorts for three rounds (about 100 minutes) that the check session,
# a new session, routed clean at once.
proc eco_clean_up {drc_report {handoff 0}} {
  foreach halo {0 2 4} {
    set violations [count_violations $drc_report]
    puts "drc violations before the clean-up round with a ${halo} um halo: $violations"
    if {$violations == 0} break
    puts "nets cleared: [clear_violations $drc_report $halo]"
    detailed_route -output_drc $drc_report -verbose 1
    if {$handoff && [count_violations $drc_report] >= $violations} {
      puts "the round left [count_violations $drc_report] violations: they go to the next session"
      break
    }
  }
  return [count_violations $drc_report]
}
