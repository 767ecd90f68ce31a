# tools that run the flow's steps; see tools/README.rst

THREADS := 4

# synthesis: gatesyn, by its own Tcl script
SYNTHESIS = gatesyn tools/synthesize.tcl
SYNTHESIS_SCRIPTS = tools/synthesize.tcl

# layout stages: laypnr, which runs OpenROAD's Tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# pictures: OpenROAD from DEF, with no display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# equivalence of a placed netlist to the RTL: eqcheck, with the reference and job file of
# tools/reference.tcl
EQUIVALENCE = tools/equivalence.sh

# simulation of the project's own benches: Poppy, in four states from X; netlists run on the
# kit's cell models without their specify blocks
SIMULATE = poppy sim --threads $(THREADS) --timescale 1ns/1ps
SIMULATE_NETLIST = $(SIMULATE) -nospecify

# GDS of a routed level: KLayout, with scripts/merge_gds.py
GDS_MERGE = klayout -zz -r

# a mutant of one unit against the unit's RTL at its ports: gatesyn and eqcheck, by
# tools/mutant_equivalence.sh
MUTANT_EQUIVALENCE = tools/mutant_equivalence.sh
MUTANT_EQUIVALENCE_SCRIPTS = tools/mutant_equivalence.sh tools/mutant_equivalence.tcl tools/mutant_equivalence.yaml
