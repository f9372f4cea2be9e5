# ============================================================================
# synth_keep.tcl  Keep the read mux chain through synthesis
# ============================================================================

# ABC would fold the read mux of slice_rd into one wide AND-OR tree, whose
# inputs from all four macro columns then cross the bus strip. Kept wires end
# each ABC cone at a column boundary, so one word per column reaches the pair
# registers in the pin channels.
setattr -set keep 1 slice_rd*/w:*window_word
