# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,RTL_FILES[,DEFINES])
define synthesize
	mkdir -p $(1)
	THREADS=$(THREADS) DEFINES='$(4)' gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	@if grep -E '\[SDC-[0-9]+\]' $(1)/synth.log; then echo "synthesis: a constraint was not read"; false; fi
endef

# PLACE AND ROUTE
# LAYOUT_RUN runs one layout script, for scripts that drive several stages.
LAYOUT_RUN = laypnr -threads $(THREADS) -exit

# $(call layout,SCRIPT,LOG)
define layout
	laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# EQUIVALENCE
# $(call prove,NETLIST,OUT_DIR,STAGES,RTL_FILES)
define prove
	THREADS=$(THREADS) tools/eqcheck.sh $(1) $(2) $(3) $(4)
endef

export LAYOUT_SETTINGS := tools/layout_settings.tcl

# SIMULATION
# $(call simulate,TOP,LOG,FILES) runs a gate netlist in four states without
# delays and leaves the simulator's exit status to the recipe.
define simulate
poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top $(1) $(3) > $(2) 2>&1
endef
