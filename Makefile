# Sibillini-VDSP build

.DEFAULT_GOAL := place

# ---- physical flow: synthesis, floorplan, power grid, placement ----
include flow/flow.mk
include checks.mk
-include flow/top.mk
include flow/own_checks.mk
include eco/eco.mk
include eco/top.mk
