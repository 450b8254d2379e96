# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
