# BANK REGISTERS
# Each bank registers the broadcast init sweep and BIST controls in its own
# collar, next to its macros. The eight copies are equal, and flat synthesis
# would merge them into one flop that drives every macro on the die, so the
# bank registers are kept apart.
setattr -set keep 1 {fw_rule_bank*/t:$*dff*} {fw_conn_bank*/t:$*dff*}

# VERDICT FIFO
# The FIFO's entries become registers here, one word each, so that they keep
# the RTL's names. Left to the later memory passes, the eight words were
# joined into two of four entries each, whose names the sign-off command's
# register matching against the RTL could not follow.
memory_collect fw_verdict_out*
memory_map fw_verdict_out*
