# The core clock's period in ps comes from the speed bin being built or signed, in the variable
# CORE_PERIOD_PS: 937 in the performance bin (1,066.7 MHz, 1:1 with the LPDDR5X-8533 command clock)
# and 1072 in the efficiency bin (933 MHz, 1:1 with LPDDR5X-7467). It has no default, so that a run
# that names no bin stops here instead of timing one bin's layout at the other's period. Every bound
# derived from the period (the crossings, bist_start, the scan enable's ten-cycle window) reads
# $core_period.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set to a number: name the speed bin's core clock period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
