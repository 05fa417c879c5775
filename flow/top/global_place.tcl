# ============================================================================
# global_place.tcl : timing-driven global placement of neuron_engine
# ============================================================================

source [file dirname [info script]]/open_placed.tcl

# With the default step limit (1.05) the placer diverged at the end of the
# timing-driven passes (GPL-0307) once the spine group was in; 1.03 converged.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1 -max_phi_coef 1.03

write_db $::env(OUT_DB)
