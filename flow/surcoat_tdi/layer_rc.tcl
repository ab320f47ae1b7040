# Wire capacitance per um of Metal5 and TopMetal1 at the top, fitted to the extracted routed top
# of run 28 (2,383 nets over 200 um, nominal). The platform's Metal5 figure is 2.3 times lower: it
# comes from blocks where Metal5 is sparse, while at the top Metal5 carries half the wiring, and
# repairs on that estimate left long nets with several nanoseconds of slew once routed.
set_layer_rc -layer Metal5 -capacitance 2.0e-4
set_layer_rc -layer TopMetal1 -capacitance 1.67e-4
