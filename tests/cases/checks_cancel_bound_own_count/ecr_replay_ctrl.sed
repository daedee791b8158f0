# ============================================================================
# ecr_replay_ctrl.sed : cancel bound one past a kept first word
# ============================================================================
s/^\( *if (bound_set && \)(cancel\[c\] || !release_now\[c\])) begin$/\1!cancel[c] \&\& !release_now[c]) begin/
