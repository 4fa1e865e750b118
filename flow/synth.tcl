# ============================================================
# synth.tcl  Flow synthesis with registers kept by name
# ============================================================

# The flow's own synthesis script runs unchanged. Three of the
# commands it calls are wrapped first, since 'yosys -import' keeps
# a command that already exists.

# ------------------------------------------------------------
# Registers stay apart
# ------------------------------------------------------------
# opt_merge folds registers with equal inputs into one, under one
# of their names. A register that holds keep stays whole through
# the merge, and is still removed when it is constant or unread.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffe} \
    {t:$adffe} {t:$aldffe} {t:$sdff} {t:$sdffe} {t:$sdffce}
}

# ------------------------------------------------------------
# Registers keep their encoding
# ------------------------------------------------------------
# Without -nordff a register behind a table lookup becomes the
# read port of a ROM, and comes back from memory_map unnamed and
# merged bit by bit. Without -nofsm a register that is loaded only
# with constants, such as the walk's step_values, is recoded one-hot
# under its old name.
proc synth {args} {
  yosys synth {*}$args -nofsm -nordff
}

# ------------------------------------------------------------
# Registers named before mapping
# ------------------------------------------------------------
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys select -set registers t:*DFF*

  yosys dfflibmap {*}$args

  # Keep is dropped once the cells are mapped, so that later
  # passes may still remove a register that ABC leaves unread.
  yosys setattr -unset keep @registers
}

source $::env(SCRIPTS_DIR)/synth.tcl
