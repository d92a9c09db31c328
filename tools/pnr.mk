PNR := laypnr -exit

# procedures that the layout scripts call, in the router's own options
export LAYOUT_HOOKS := tools/pnr_hooks.tcl
PNR_INPUTS := tools/pnr.mk $(LAYOUT_HOOKS)
