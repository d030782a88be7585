# ============================================================================
# settings_crosstalk.tcl : top-level settings of the crosstalk cure stage
# ============================================================================

# Crosstalk cure after the ECO stage, in a session of its own: a net that
# adds this much or more to a path under the setup margin by the layout
# tool's crosstalk estimate has its driver taken one drive up, or is routed
# again at twice the spacing where the wire carries most of the push or no
# stronger drive exists. The rounds stop once setup is met: with a 5 ps
# margin they went on and moved the worst path between -21 and +1 ps from
# round to round (r48). The hold round then pads what misses hold under the
# same estimate: 9 cells for 9 endpoints short by 0.03 ps on r48 (k05). On
# release 1.2's placement, where 197 bus stage 0 inputs missed by up to
# 4.4 ps, the same round took them to -15.0 ps and plain hold under 0 (k07),
# and the stage stopped there.
set CROSSTALK_LEAST          5.0      ;# ps
set CROSSTALK_ROUNDS         6
set CROSSTALK_PATHS_PER_END  3        ;# paths into each failing endpoint
set CROSSTALK_SETUP_MARGIN   0.0      ;# ps under the estimate
set CROSSTALK_HOLD_MARGIN    1.0      ;# ps under the estimate; empty: no hold round
set CROSSTALK_SPACING        *2

# Port skew target of this stage's repair, below the ECO stage's: its fresh
# reading is the one that sign-off repeats (35.4 ps here, 35.1 ps in sign-off
# on r55), and the plan keeps the port registers within 35 ps of the mean.
set PORT_SKEW_TARGET         33.0     ;# ps at SS
