# ============================================================================
# views.tcl
# Layout tool settings of the timing view sessions
# ============================================================================

# Gate inputs that carry one signal are timed one at a time, as OpenSTA
# times them. Timed as switching together, they gave two of the top's
# inputs up to 36 ps more hold in the views than flat timing finds.
set_joint_inputs 0
