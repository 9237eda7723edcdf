# Tool commands for the root Makefile: gatesyn synthesizes and laypnr places and routes

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Synthesis of one level: $(call synthesize,TOP,SDC,OUT_DIR,OPTIONS AND RTL)
# The run fails if SLVT cells pass 28% of the cells.
SLVT_LIMIT_PCT = 28
LEAK_PRICE = 0.04
define synthesize
	mkdir -p $(3)
	$(SYNTH_TOOL) tools/synth_block.tcl $(1) $(2) $(3) $(LEAK_PRICE) $(4) > $(3)/synthesis.log 2>&1 \
	  || { tail -20 $(3)/synthesis.log; exit 1; }
	grep -h "FLOW-040" $(3)/synthesis.log
	awk -v limit=$(SLVT_LIMIT_PCT) '{ print; if ($$NF > limit) { print "SLVT share over " limit "%"; exit 1 } }' $(3)/vt_share.txt
endef

# One layout stage: $(call layout,SCRIPT,LOG)
# The stage's wall time and peak memory close its log.
STAGE_TIME = /usr/bin/time -a -f "stage wall %e s, peak %M kB"
define layout
	$(STAGE_TIME) -o $(2) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { grep -h "ERROR\|Error" $(2) | tail -20; exit 1; }
endef

# One layout stage with an environment setting: $(call layout_with,SETTING,SCRIPT,LOG)
define layout_with
	env $(1) $(STAGE_TIME) -o $(3) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || { grep -h "ERROR\|Error" $(3) | tail -20; exit 1; }
endef

# Equivalence of a placed level with its RTL: $(call prove,TOP,LAYOUT,WORK_DIR,RTL)
# Only eqcheck's pass (exit 0) passes; no answer (2) fails as a difference does.
define prove
	mkdir -p $(3)
	tools/equivalence.sh $(1) $(2) $(3) $(4) > $(3)/equivalence.log 2>&1 \
	  || { tail -20 $(3)/equivalence.log; exit 1; }
	grep -h "Verdict" $(3)/eqcheck.log
endef
