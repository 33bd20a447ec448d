# Alaotra-BTB, efficiency bin: the core clock at 1,072 ps (933 MHz, 1:1 with the LPDDR5X-7467
# command clock), the requirements' own figure. The same final layout is signed at the performance
# bin's 937 ps by signoff/alaotra_btb.toml; the specification's limits hold in both.
include = ["signoff/alaotra_btb.limits.toml", "signoff/bumps.toml", "signoff/alaotra_btb.shared.toml"]
name = "alaotra_btb_efficiency"

# modes: each names its own SDC, which holds the test controls by case analysis; CORE_PERIOD_PS
# has no default in the constraints, so the bin's period is named here for every mode
[[mode]]
name = "func"
sdc = ["constraints/alaotra_btb_func.sdc"]
vars = { CORE_PERIOD_PS = "1072" }

[[mode]]
name = "bist"
sdc = ["constraints/alaotra_btb_bist.sdc"]
vars = { CORE_PERIOD_PS = "1072" }

[[mode]]
name = "shift"
sdc = ["constraints/alaotra_btb_shift.sdc"]
vars = { CORE_PERIOD_PS = "1072" }

# the record of this bin names its period: a run at the performance bin's period fails here too
[[goal]]
figure = "period_ns"
max = 1.072
min = 1.0
