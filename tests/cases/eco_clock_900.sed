# Deliberate test bug: the core clock is tightened to 900 ps, so that the post-route ECO cannot close setup and its
# stage must stop with an error.
s/^create_clock -name clk -period 1111 /create_clock -name clk -period 900 /
