# SUPPLIES
# Repair buffers have no supply connection yet.
global_connect
