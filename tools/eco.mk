# synthesis of a functional change onto the spare cells
ECO_CONE_SCRIPT := tools/eco_cone.tcl
