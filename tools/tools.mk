THREADS := 4

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_splash -threads $(THREADS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
STREAM := klayout -b -r
SIM := poppy
EQUIV := eqcheck
