# command lines of the flow's tools; the Makefile names only these variables

# synthesis
SYNTHESIS = gatesyn tools/synthesis.tcl
SYNTH_EFFORT ?= medium

# place and route, in OpenROAD's Tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# odb scripts in Python, and pictures
LAYOUT_PYTHON = openroad -python -no_splash -exit
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
# highlighting needs the graphical session, drawn off screen
LAYOUT_VIEWER_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit

# simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# options of the place-and-route tool that OpenROAD lacks, read by the layout scripts
export LAYOUT_OPTIONS := tools/layout_options.tcl

# four-state reset check of the RTL, from an unknown start
FOUR_STATE_SIM = poppy sim -f {files} --top {top} --seed 1

# netlists beside the RTL under the bench (lockstep), four states, no specify blocks, four threads
LOCKSTEP_SIM = poppy sim -f {files} --top {top} --seed 1 -nospecify --threads 4 --build-threads 4 --cache {cache}
