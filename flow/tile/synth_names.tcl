# Sourced by the flow's synthesis after reading the RTL (SYNTH_CANONICALIZE_TCL).
# No state register is re-encoded: FSM extraction would rename u_seam.state,
# u_cres.state, u_wm.state and u_pwb.state into one-hot registers that the
# sign-off's RTL comparison cannot pair with the RTL's registers.
setattr -set fsm_encoding {"none"} w:*
