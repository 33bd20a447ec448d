# Alaotra-BTB, performance bin: the core clock at 937 ps (1,066.7 MHz, 1:1 with the LPDDR5X-8533
# command clock). The same final layout is signed at the efficiency bin's 1,072 ps by
# signoff/alaotra_btb_efficiency.toml; the specification's limits hold in both.
include = ["signoff/alaotra_btb.limits.toml", "signoff/bumps.toml", "signoff/alaotra_btb.shared.toml"]

# modes: each names its own SDC, which holds the test controls by case analysis; CORE_PERIOD_PS
# has no default in the constraints, so the bin's period is named here for every mode
[[mode]]
name = "func"
sdc = ["constraints/alaotra_btb_func.sdc"]
vars = { CORE_PERIOD_PS = "937" }

[[mode]]
name = "bist"
sdc = ["constraints/alaotra_btb_bist.sdc"]
vars = { CORE_PERIOD_PS = "937" }

[[mode]]
name = "shift"
sdc = ["constraints/alaotra_btb_shift.sdc"]
vars = { CORE_PERIOD_PS = "937" }

# the record of this bin names its period: a run at another period fails here
[[goal]]
figure = "period_ns"
max = 0.937

# power and static drop at this bin's clock: the workload run of the bench at 937 ps (the bench's
# clock period comes from +period_ns, and the first match is the one it takes)
[power]
workload = "test=workload +period_ns=0.937"
