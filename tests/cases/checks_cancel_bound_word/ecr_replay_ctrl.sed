# ============================================================================
# ecr_replay_ctrl.sed : cancel bound without the word at the write stage
# ============================================================================
s/^\(        \)end else if (unfreeze\[c\]) begin$/\1end else if (cancel[c]) begin\n\1  bound_next[s][c]  = after[s][c];\n\1  active_next[s][c] = 1'b1;\n&/
