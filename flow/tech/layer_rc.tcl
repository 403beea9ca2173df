# Layer resistance and capacitance beyond the platform's and the fitted table's

# Give M8 and M9 the extraction rules' resistance, so power grid analysis runs. No signal is routed there, so the table fits no capacitance for them and they take the platform's M7 value.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
