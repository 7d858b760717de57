# Tool commands of the flow

# Thread count of every run
THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Synthesis with the units kept apart, for the area breakdown
SYNTH_UNITS = gatesyn tools/breakdown.tcl

# Layout, which takes OpenROAD's command line and Tcl
LAYOUT = laypnr -exit -no_splash -no_init -threads $(THREADS)

# Pictures, which the router cannot draw
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)

# Equivalence of a netlist against the RTL
EQUIV = sh tools/equiv.sh

# Proof that survivor 15 leaves the lane's slab entries unchanged
SURVIVOR_PROOF = sh tools/survivor_proof.sh

# Scan shift simulation of the routed netlist
SCAN_SIM = sh tools/scan_sim.sh

# Synthesis messages that fail the flow
# SDC-002 is an SDC line that synthesis could not apply, which would otherwise pass as a warning.
SYNTH_LOG_FAILS = SDC-0[0-9][0-9]

# Image conversion for the documents' copy of the picture
IMAGE = magick
