# ---------------------------------------------------------------------------
# synth_trees.tcl    multiplier rows and trees merged into their parent
# ---------------------------------------------------------------------------

# Synthesis keeps every module, and a kept module cannot see the constants
# at its ports. The partial product rows carry constant bits (shifted-in
# zeros, sign and ceiling constants), so kept as modules the carry-save trees
# spent about 1,300 cells on adders of constants and on the tie cells that
# drive them. Only these two modules are dissolved into the track loop.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy *tcc_booth_rows* *tcc_carry_save_tree*
flatten
setattr -mod -unset keep_hierarchy *
