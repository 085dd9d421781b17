# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again here. The stock repair
# inside the tree step is skipped, because it would run on the budgets of the
# ideal clock.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/cfr_subcarrier.func.sdc
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
global_connect
