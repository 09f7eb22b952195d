s/^create_clock -name core -period 8.333 /create_clock -name core -period 6.0 /
