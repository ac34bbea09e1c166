include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The functional ECO takes the layout of sru as it stands, so only the
# results folder differs.
export DESIGN_NICKNAME = sru_eco1
