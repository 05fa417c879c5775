# ============================================================================
# corners.tcl : slow and fast corners in one session
# ============================================================================

# common.tcl reads the SS libraries one by one. Once two corners exist every
# library needs a corner, so each read goes to SS and its FF twin to FF. The
# SRAMs have one typical view, which serves both.
# Source this ahead of common.tcl.
#
# The FF Liberty of the RVT XOR2, XNOR2 and HAxp5 has timing arcs that the
# SS Liberty lacks (STA-1111), so paths through them time differently at FF
# here than with FF alone. Hold at FF must be confirmed in a session that
# loads FF alone.
define_corners SS FF
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner SS $file
  read_liberty_corner -corner FF [string map {_SS_ _FF_ _SS.lib _FF.lib} $file]
}
