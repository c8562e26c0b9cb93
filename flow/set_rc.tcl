# Wire RC for IHP SG13G2, fitted to sign-off extraction

# Unit values are fitted to sign-off's OpenRCX extraction of run D (6_final.odb), over 62697
# routed nets of 5 um or more, so they include the coupling of a routed block of this density.
# Sign-off scales that nominal extraction by 1.12 at the slow corner and by 0.88 at the fast one,
# so each corner gets its own capacitance. Resistance is the same at both corners, as at sign-off.

# Signal layers, slow corner
set_layer_rc -corner slow -layer Metal2 -resistance 4.40553E-04 -capacitance 1.45080E-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.47426E-04 -capacitance 1.89601E-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.34054E-04 -capacitance 1.51995E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.41514E-04 -capacitance 1.66305E-04

# Signal layers, fast corner
set_layer_rc -corner fast -layer Metal2 -resistance 4.40553E-04 -capacitance 1.13992E-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.47426E-04 -capacitance 1.48973E-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.34054E-04 -capacitance 1.19425E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.41514E-04 -capacitance 1.30669E-04

# Keep the platform's Metal1 values, as run D routes no signal wire on Metal1
foreach corner {slow fast} {
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
}

# Placement estimate, weighted by the routed length on each layer
set_wire_rc -corner slow -signal -resistance 4.42045E-04 -capacitance 1.67175E-04
set_wire_rc -corner slow -clock  -resistance 4.42143E-04 -capacitance 1.67867E-04
set_wire_rc -corner fast -signal -resistance 4.42045E-04 -capacitance 1.31351E-04
set_wire_rc -corner fast -clock  -resistance 4.42143E-04 -capacitance 1.31895E-04

# Cuts from the kit's technology LEF, per cut
# The platform file gives 2 ohm for Via1 to Via4, a tenth of the LEF's 20 ohm, and writes it into
# the database, so the LEF figure must be restored here.
foreach corner {slow fast} {
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03
}
