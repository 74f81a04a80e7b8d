# Krefeld-HCM single-port derivative, repair target of the layout stages

# The routing stage repairs last, on the kit's nominal extraction, and
# sign-off's slow-corner extraction reads up to 18% more transition on the
# same pins (run 041, on the three-lane derivative). Repaired to 0.61 ns, sign-off reads at most about
# 0.72 ns against the 0.75 ns limit. Sign-off and the hand-off read the
# limit itself.
set ::max_transition 0.61

source [file join [file dirname [info script]] .. hcm_capture.sdc]
