# Krefeld-HCM single-port derivative, scan shift mode

# The derivative is timed at the ECO figures from its first run: 60 ps of
# hold uncertainty and a 0.75 ns transition limit on every net. The layout
# stages may set a tighter repair target first (constraints/hcm_sp/repair),
# since sign-off's extraction reads slower edges than the stages' own.
set ::hold_uncertainty 0.06
if {![info exists ::max_transition]} {
  set ::max_transition 0.75
}

source [file join [file dirname [info script]] .. hcm_shift.sdc]
