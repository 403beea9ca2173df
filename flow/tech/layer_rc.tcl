# Layer resistance and capacitance beyond the platform's

# Give M8 and M9 the extraction rules' resistance, so power grid analysis runs. Their capacitance is M7's until the correlated table replaces this file.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Estimate clock wires on M5, where the trees are routed, and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
