# Tools of the flow and their command lines

# Synthesis
SYNTHESIS = gatesyn
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# Layout: OpenROAD scripts under flow/
LAYOUT = laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# Sign-off
SIGNOFF = signoff
PYTHON = python3
