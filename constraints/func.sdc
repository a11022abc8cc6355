# =============================================================================
# func.sdc
# Sign-off functional mode of kgrid
# =============================================================================

# scan_en is 0 in functional operation, which selects the functional data
# input of every scan flop and leaves the clock gates to their enables. The
# case analysis comes ahead of the flow constraints because the port budgets
# pick their reference register from the clocks as they then stand.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kgrid.sdc]
