# ============================================================================
# b0_route.tcl : detailed_route of the B0 ECO, again after a pin without access
# ============================================================================
# Sourced by flow/eco/b0_stage.sh ahead of the shared ECO scripts, in the
# same session. It wraps detailed_route: when a route stops on DRT-1231 (a
# pin without an access point), the net on that pin loses its wires and the
# route runs again, up to B0_ACCESS_RETRIES times (default 4).
#
# Why: the incremental route of run slice-b0-6 stopped in its third pass on
# DRT-1231 at the D pin of a register that the ECO had not moved, resized
# or connected anew (u_egress_port/g_entry[0].g_quarter[0].quarter_data[110]).
# The router computes access points for the pins of the nets that it routes;
# an untouched net that a later pass rips up near a new cell has none. Laid
# anew, such a net gets them.
#
# The router names the pin only in the log, so the wrapper reads the log
# file that the stage writes (B0_ROUTE_LOG). A stop on another error, a
# DRT-1231 whose pin cannot be read or found, or more stops than retries
# end the run with the router's error.

if {![info exists ::env(B0_ROUTE_LOG)] || ![file exists $::env(B0_ROUTE_LOG)]} {
  utl::error FLW 970 "b0_route: B0_ROUTE_LOG does not name the session's log file"
}

rename detailed_route b0_detailed_route_once

# The pin of the last DRT-1231 line in the log, or "" if there is none
proc b0_access_pin {log} {
  set handle [open $log r]
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
      set pin $name
    }
  }
  close $handle
  # The log gives the name as the database holds it, bus brackets escaped
  return $pin
}

proc detailed_route {args} {
  set retries [expr {[info exists ::env(B0_ACCESS_RETRIES)] ? $::env(B0_ACCESS_RETRIES) : 4}]
  set block [ord::get_db_block]
  set done {}
  for {set try 0} {1} {incr try} {
    if {![catch {b0_detailed_route_once {*}$args} result options]} {
      return $result
    }
    if {![string match *DRT-1231* $result] || $try >= $retries} {
      return -options $options $result
    }
    flush stdout
    set pin [b0_access_pin $::env(B0_ROUTE_LOG)]
    set iterm [expr {$pin eq "" ? "NULL" : [$block findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::warn FLW 971 "b0_route: DRT-1231 names pin '$pin', which is not found on a net"
      return -options $options $result
    }
    set net [$iterm getNet]
    if {[lsearch -exact $done [$net getName]] >= 0} {
      utl::warn FLW 972 "b0_route: DRT-1231 again on [$net getName], already routed anew"
      return -options $options $result
    }
    lappend done [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 973 "b0_route: DRT-1231 at $pin; net [$net getName] loses its wires, route again ([expr {$try + 1}] of $retries)"
  }
}
