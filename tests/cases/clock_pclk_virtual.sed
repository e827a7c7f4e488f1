# Deliberate test bug: pclk is declared without its port, so that it reaches no register.
s/^create_clock -name pclk -period 10000 \[get_ports pclk\]$/create_clock -name pclk -period 10000/
