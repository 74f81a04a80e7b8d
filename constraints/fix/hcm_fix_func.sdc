# Krefeld-HCM metal fix revision, functional mode

# The fix keeps the base's limits and adds no constraint: its new register
# takes the write data like every register-file word, within the request
# fields' bound, and its other paths stay in the clk domain.
source [file join [file dirname [info script]] .. hcm_func.sdc]
