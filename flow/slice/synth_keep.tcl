# ============================================================================
# synth_keep.tcl  Keep the read mux chain through synthesis
# ============================================================================

# ABC would fold the read mux of slice_rd into one wide AND-OR tree, whose
# inputs from all four macro columns then cross the bus strip. Kept wires end
# each ABC cone at a column boundary, so one word per column reaches the pair
# registers in the pin channels. The merge of the pair word and column 1's
# word is a module kept through flattening, since a kept wire there did not
# stop ABC from folding the merge into the output register's logic. The
# front end names the module after its instance.
setattr -set keep 1 slice_rd*/w:*window_word
setattr -mod -set keep_hierarchy 1 slice_rd_merge*
