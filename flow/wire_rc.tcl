# =============================================================================
# wire_rc.tcl -- estimated wire R and C, fitted to extraction
# =============================================================================

# Typical corner, in the Liberty units: kohm/um and pF/um, kohm per via.
# Fitted on run P6 (make final THREADS=8 at 6798ee4): its final database,
# 43,015 routed nets, against the kit's extraction of it (9_final SPEF,
# typical corner), by least squares over nets with no constant term.
# runs/correlation.rst holds the method and the fit.

# Layers, for estimate_parasitics -global_routing
# Fitted on the lengths and vias that the estimate takes from the routing
# guides. It draws each pin's stub on Metal2, 1.86 times the routed Metal2
# length, so Metal2 reads a low capacitance. On the routed wires alone the
# four layers read 0.44 ohm/um and 20 ohm a via, as the kit's LEF gives.
# Metal1 carries no routed wire and keeps the platform's values.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
set_layer_rc -layer Metal2 -resistance 5.892E-04   -capacitance 8.744E-05
set_layer_rc -layer Metal3 -resistance 4.815E-04   -capacitance 1.579E-04
set_layer_rc -layer Metal4 -resistance 4.930E-04   -capacitance 1.299E-04
set_layer_rc -layer Metal5 -resistance 4.969E-04   -capacitance 1.605E-04

# Vias, one fitted value for Via1 to Via4
# The placement estimate also adds the Via1 value at each pin.
set_layer_rc -via Via1    -resistance 1.472E-02
set_layer_rc -via Via2    -resistance 1.472E-02
set_layer_rc -via Via3    -resistance 1.472E-02
set_layer_rc -via Via4    -resistance 1.472E-02
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# Wires, for estimate_parasitics -placement
# Fitted on the estimate's Steiner lengths. The clock wire resistance is
# not the fit's 1.408 ohm/um: on run P8's final database 0.8 ohm/um
# followed extraction register by register with half the scatter (0.022 ns
# against 0.044 ns) and read the port's long net as extraction did within
# 0.01 ns between its two loads (runs/clock_tree.rst, section 10.5). The
# tree builder and the trim balance on this estimate.
set_wire_rc -signal -resistance 1.340E-03 -capacitance 1.560E-04
set_wire_rc -clock  -resistance 0.8E-03   -capacitance 1.405E-04
