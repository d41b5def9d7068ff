# the constraints pick the port budgets' reference register by its clock arrival, so the parasitics come first,
# and again after the constraints' port loads, in sign-off's order; the arguments name the estimate
proc read_constraints {args} {
  estimate_parasitics {*}$args
  read_sdc $::env(SDC_FILE)
  estimate_parasitics {*}$args
}
