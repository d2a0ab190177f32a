# Wire parasitics for estimates

# Scale the platform's wire capacitance by 1.5
# On r09, nets over 50 fF carried 1.58 times the capacitance in the sign-off extraction that the global-route
# estimate gave them, so repair left 200 pins over the slew limit. Vias take the sign-off extraction's
# resistance per cut.
set scale 1.5
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $scale}]
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $scale}]
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]

# Take 1 ohm/um for clock wires
# With the platform's 2.49 ohm/um, r09's post-tree estimate put the core clock 0.33 ns later at the fast corner
# than the sign-off extraction did (1.33 for 1.00 ns), and hold repair padded the port paths by that much.
set_wire_rc -clock -resistance 1.0E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
