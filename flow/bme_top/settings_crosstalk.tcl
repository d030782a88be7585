# ============================================================================
# settings_crosstalk.tcl : top-level settings of the crosstalk cure stage
# ============================================================================

# Crosstalk cure after the ECO stage, in a session of its own: a net that
# adds this much or more to a path under the setup margin by the layout
# tool's crosstalk estimate has its driver taken one drive up, or is routed
# again at twice the spacing where the wire carries most of the push or no
# stronger drive exists. The rounds stop once setup is met: with a 5 ps
# margin they went on and moved the worst path between -21 and +1 ps from
# round to round (r48). The hold round then pads plain hold, which sign-off
# times, to the ECO stage's margin. Padded to 1 ps under the estimate
# instead, it added 88 buffers and took 81 hold buffers up to x4 on r56
# (+8.9 um2), while the estimate still missed by 9.6 ps at FF once the
# cells were routed and plain hold ended at +2.7 ps; padding plain hold to
# 5 ps added 7 buffers and took 2 up to x4, and ended at +5.4 ps (r57);
# to 8 ps, 49 buffers and 6 up to x4 for +5.9 ps (r58).
set CROSSTALK_LEAST          5.0      ;# ps
set CROSSTALK_ROUNDS         6
set CROSSTALK_PATHS_PER_END  3        ;# paths into each failing endpoint
set CROSSTALK_SETUP_MARGIN   0.0      ;# ps under the estimate
set CROSSTALK_HOLD_TIMING    plain    ;# plain or estimate: the timing that the hold round pads
set CROSSTALK_HOLD_MARGIN    5.0      ;# ps; empty: no hold round
set CROSSTALK_SPACING        *2

# Port skew target of this stage's repair, below the ECO stage's: its fresh
# reading is the one that sign-off repeats (35.4 ps here, 35.1 ps in sign-off
# on r55), and the plan keeps the port registers within 35 ps of the mean.
set PORT_SKEW_TARGET         33.0     ;# ps at SS
