# before the flow's final report: the platform gives M8 and M9 no resistance, which stops the report's drop analysis
# (PSM-0021); these are the kit's extraction rules' values, in the session's units of kilohm per micron
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
