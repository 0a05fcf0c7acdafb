# BANK REGISTERS
# Each bank registers the broadcast init sweep and BIST controls in its own
# collar, next to its macros. The eight copies are equal, and flat synthesis
# would merge them into one flop that drives every macro on the die, so the
# bank registers are kept apart.
setattr -set keep 1 {fw_rule_bank*/t:$*dff*} {fw_conn_bank*/t:$*dff*}
