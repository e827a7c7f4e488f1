# Deliberate test bug: the core clock is tightened to 800 ps, so that the post-route ECO cannot close setup and its
# stage must stop with an error.
s/^set core_period \$::env(SAC_CLK_PERIOD)$/set core_period 800/
