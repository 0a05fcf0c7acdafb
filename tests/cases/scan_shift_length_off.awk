# Adds one shift cycle to chain 3 in the header table of a chain report.
/^Chain +Flops +Latches +Shift cycles/ { table = 1; print; next }
table && /^$/ { table = 0 }
table && $1 == 3 { $4 = $4 + 1 }
{ print }
