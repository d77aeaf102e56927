SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_HOOKS = tools/pnr_hooks.tcl
