# tool commands of the flow; every run is pinned to THREADS
THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_init -exit
SIM := poppy sim
EQUIV := eqcheck --config
