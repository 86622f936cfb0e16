# Top synthesis: register names

# Name each register after the wire that it drives, so that the final netlist's registers match the RTL's
# by name. Without it, the top's comparison with the RTL found no partner for 73 RTL registers (the derotator's
# products, the slicer's ring radius and the error unit's counters) and 119 netlist registers behind them.
# The slice's comparison passes without it.
splitnets
yosys rename -wire t:*DFF*
