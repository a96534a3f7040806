# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). They get 0.401 ohm a square, as M7 has and as
# sign-off reads them, rather than the extraction rules' 0.336 and 0.356,
# so that the flow's own drop figures are not better than sign-off's.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
