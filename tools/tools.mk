# command lines of the flow's tools; the Makefile names only these variables

# synthesis
SYNTHESIS = gatesyn tools/synthesis.tcl
SYNTH_EFFORT ?= medium

# place and route, in OpenROAD's Tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# odb scripts in Python, and pictures
LAYOUT_PYTHON = openroad -python -no_splash -exit
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck
