# Umangite-SAC logic checks before scan stitching

# Chain outputs before stitching
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the RTL ties scan_out low and the layout connects each bit to the end of its chain"

# Chain inputs before stitching
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "nothing reads scan_in until the layout connects each bit to the head of its chain"
