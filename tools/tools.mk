# The flow's tools and how make starts them. Only this folder names them.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad
SIGNOFF := signoff

# Synthesis script: file list, SDC, build folder, threads
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# Layout stages: OpenROAD Tcl scripts; LOG names the stage's log
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(LOG)
# Own checks in the place-and-route tool's timer
PNR_SCRIPT = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
# Pictures only
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash

# Versions, for the stamps of the stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
