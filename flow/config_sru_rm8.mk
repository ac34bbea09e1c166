include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = sru_rm8

# floorplan
include $(SRU_FLOW)/outline_sru_rm8.mk
export MACRO_PLACEMENT_TCL = $(SRU_FLOW)/floorplan_sru_rm8.tcl
