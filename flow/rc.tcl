# wire parasitics before extraction
# Metal2 to Metal5 are fitted to the kit's extraction of a routed run by scripts/fit_rc.py (make rc-fit): the kit
# flow's figures read long SRAM input nets 0.4 ns slow at global route, which hid hold misses until extraction
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 1.41663E-03 -capacitance 1.24093E-04
set_layer_rc -layer Metal3 -resistance 1.27479E-03 -capacitance 1.54224E-04
set_layer_rc -layer Metal4 -resistance 7.60847E-04 -capacitance 1.24576E-04
set_layer_rc -layer Metal5 -resistance 9.19235E-04 -capacitance 1.49973E-04
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
# placement estimates: the mean of Metal2 and Metal3, which carry most short nets
set_wire_rc -signal -resistance 1.34571E-03 -capacitance 1.39159E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
