# a routed, extracted database in a session of one corner ($::env(CORNER): slow, typical or fast),
# timed as sign-off times it; with several corners loaded, the port budgets' reference register is
# chosen for all of them at once, and a timing view gets the slow corner's clock-to-output
source $::env(FLOW_DIR)/corner_libraries.tcl

# the parasitics are read before the constraints, whose port budgets count from the clock arrivals
# that they see, and again after them, since a load set later is timed wrongly until then
read_db $::env(IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
read_spef $::env(SPEF)
