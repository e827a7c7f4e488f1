# Deliberate test bug: one tracker flop's scan enable is tied low, so that its chain captures functional data there in shift.
/ \\u_tracker\.g_entry\[5\]\.addr\[10\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
