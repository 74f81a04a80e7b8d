# Krefeld-HCM stepping with the fix and the ECO figures, functional mode

# The stepping carries the metal fix's function under the ECO revision's
# figures: 60 ps of hold uncertainty and a 0.75 ns transition limit.
set ::hold_uncertainty 0.06
set ::max_transition 0.75

source [file join [file dirname [info script]] .. fix hcm_fix_func.sdc]
