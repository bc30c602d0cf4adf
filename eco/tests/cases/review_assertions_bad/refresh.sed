# the held px_in_sof pixel of an early end released as soon as the refresh starts, rather than after it
s/^  assign release_held = (state == DRAIN) & (phase == PHASE_ARM) & arm_done & held;$/  assign release_held = (state == DRAIN) \& (phase == PHASE_REFRESH) \& held;/
