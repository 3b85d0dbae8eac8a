# Tool command lines

# Synthesis, layout, simulation and equivalence
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# Synthesis of one level, by tools/synth.tcl and the exported settings
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Lines of the synthesis log that give the cell count and area
SYNTH_SUMMARY = grep -h "FLOW-040"

# Synthesis options
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl*

# One layout stage: a Tcl script with OpenROAD's commands, on pinned threads
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a level's last netlist against its RTL
EQUIV_RUN = tools/equiv.sh

# One simulation of the testbench: a file list, then plusargs
SIM_RUN = $(SIM) sim --top rlu_tb
