# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Here it runs on the
# placed cells, with SLVT allowed on the paths that need it, and detailed
# placement legalizes what it moves or adds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
