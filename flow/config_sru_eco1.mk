include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The functional ECO is laid out with the floorplan, pins and grid of sru,
# so only the results folder differs.
export DESIGN_NICKNAME = sru_eco1

# the routed ECO repairs setup once more after its hold repair (flow/eco.tcl)
export SRU_ECO_SETUP_AFTER_HOLD = 1
