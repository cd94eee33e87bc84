# Written by scripts/analysis_tables.py fit (make correlation) from r09's
# global and detailed routes: layer values that bring the global route's
# estimate to the extraction. runs/r09_correlation.rst gives the fit.
set_layer_rc -layer M2 -resistance 3.91243e-02 -capacitance 1.79921e-01
set_layer_rc -layer M3 -resistance 4.25061e-02 -capacitance 1.51123e-01
set_layer_rc -layer M4 -resistance 2.11141e-02 -capacitance 2.06825e-01
set_layer_rc -layer M5 -resistance 2.17887e-02 -capacitance 1.74137e-01
set_layer_rc -layer M6 -resistance 1.20572e-02 -capacitance 2.13855e-01
set_layer_rc -layer M7 -resistance 2.02634e-02 -capacitance 1.82915e-01
set_layer_rc -via V1 -resistance 1.27561e-02
set_layer_rc -via V2 -resistance 1.27561e-02
set_layer_rc -via V3 -resistance 1.27561e-02
set_layer_rc -via V4 -resistance 8.75124e-03
set_layer_rc -via V5 -resistance 8.75124e-03
set_layer_rc -via V6 -resistance 6.08137e-03
set_layer_rc -via V7 -resistance 6.08137e-03
