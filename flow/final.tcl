# Before the final report: supplies and the resistance of the supply layers

# Repair at global routing adds buffers whose supply pins no stage connects
# (7,396 such pins on r08's global route), and fill cells come after it.
global_connect

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The figures are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
