THREADS := 4

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_splash -threads $(THREADS)
export FLOW_TOOL_COMMANDS := tools/layout.tcl
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
STREAM := klayout -b -r
SIM := poppy
EQUIV := eqcheck
