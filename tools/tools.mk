# Tools of the flow; the rest of the build names none of them.
THREADS := 8

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_RUN = $(EQUIVALENCE_SCRIPT)
NETLIST_EQUIVALENCE_SCRIPT := tools/eqcheck_netlists.sh
NETLIST_EQUIVALENCE_RUN = $(NETLIST_EQUIVALENCE_SCRIPT)
VIEWER := openroad
VIEWER_RUN = $(VIEWER) -threads $(THREADS) -no_splash -exit
