# ============================================================================
# ecr_replay_ctrl.sed : replay command held high through the reset
# ============================================================================
s/^    assign cmd_start\[c\]     = replay_ok\[c\] && closed\[0\]\[c\] && closed\[1\]\[c\];$/    assign cmd_start[c]     = (replay_ok[c] \&\& closed[0][c] \&\& closed[1][c]) || !srst_n;/
