include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Settings of filler placement, the final report and GDS, which read this file
# so that a change here restarts only from the filler cells.

# FILLERS
# Repair puts SLVT cells in the rows, and the filler placer needs fillers of
# every implant that it meets. The platform adds the RVT ones.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
