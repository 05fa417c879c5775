# ============================================================================
# view_limits.tcl : slew limit on the inputs of a written timing view
# ============================================================================

# write_timing_model gives a view's inputs no max_transition, and OpenSTA
# applies a library's default_max_transition to outputs only, so neither a
# parent's repair nor sign-off judged the slew at a block's input pin: in
# run P13 the top's param_ nets reached 1,652.9 ps at SS at the tiles'
# pins. Each input of a level drives the input of a standard cell (the
# ECO of each level puts a buffer beside each input whose loads are not all
# buffers; clock inputs drive the tree's first buffer), which holds only up
# to the cell library's slew limit, so every input of the view carries that
# limit: the corner's default_max_transition, read from the library.
#
# Sourced after common.tcl, whose lib_dir and corner it reads.
proc limit_input_slews {lib_file} {
  global lib_dir corner
  set limit_file $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  set handle [open $limit_file rb]
  zlib push gunzip $handle
  set header [read $handle 20000]
  close $handle
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $header -> limit]} {
    error "view_limits: no default_max_transition in $limit_file"
  }
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set limited 0
  set out {}
  foreach line [split $text "\n"] {
    lappend out $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      lappend out "${indent}max_transition : $limit;"
      incr limited
    }
  }
  if {$limited == 0} {
    error "view_limits: no input pin in $lib_file"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "view_limits: max_transition $limit on $limited input pin and bus groups of [file tail $lib_file]"
}
