# ============================================================================
# synth_keep.tcl  Keep the read mux chain through synthesis
# ============================================================================

# ABC would fold the read mux of slice_rd into one wide AND-OR tree, whose
# inputs from all four macro columns then cross the bus strip. Kept wires end
# each ABC cone at a column boundary, so one word per column reaches the pair
# registers in the pin channels. The kept east_word ends the output cone in
# the same way, so that its OR of the pair word and column 1's word stands
# in channel 1 and one word crosses column 0.
setattr -set keep 1 slice_rd*/w:*window_word
setattr -set keep 1 slice_rd*/w:*east_word
