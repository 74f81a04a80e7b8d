# Krefeld-HCM, hcm_sp with the kit's density rules
include = ["signoff/hcm_sp.toml"]

# The main configuration runs the kit's other rules; this one adds density
# and the kit's fill widths and spacings, which sign-off runs only among the
# extra rules. The extra rules are left out as at a release, since the main
# configuration runs them outside a release.
[decks]
density = true
extra_rules = false
own = ["signoff/rules/fill.drc"]
