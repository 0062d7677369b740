SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad
SIGNOFF := signoff

SYNTH_RUN = $(SYNTH) tools/synth.tcl
# LOG is set per stage
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(LOG)
PNR_SCRIPT = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
# Pictures only
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash

# Versions go into the stage stamps
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
