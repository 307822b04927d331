# TOOLS
SYNTH := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
# A layout run of the flow stops on a constraint that matches nothing, or anything
# else that the tool would drop or guess. Unconstrained scan inputs before the
# chains are stitched (STA-9764) are let pass, because the flow checks its own
# list of endpoints at that stage, and so are input ports without an input delay
# (STA-9760), because the flow lists the asynchronous reset inputs that have none.
# STA-3792 tells that a block's timing view cannot know that two of its pins on
# one net switch together, as where a scan chain enters a bank from a flop that
# also feeds the bank; it costs accuracy at those pins only. STA-1122 tells that
# the fast view of XOR2x2 and XNOR2x2 (RVT) has a third, non-unate arc group from
# each input, which the slow view lacks; the unate groups of both corners are
# read, so every arc stays timed. STA-1556 comes from the checks that end a run,
# which ask whether every register is clocked and every endpoint timed, the same
# at either corner. DRT-9890 tells that the router does not hold the technology
# LEF's metal density rules, which are for fill and are judged at sign-off.
# RCX-0572 and RCX-0577 name the nets that a route left touching another net; the
# layout is still extracted so that it reaches sign-off, whose routing check
# fails on every short. ANT-9700 tells that the kit's LEF has no antenna rules, so
# the routed repair's own antenna check finds nothing; sign-off judges antennas.
# STA-3192 tells that an edit of the routed layout joined a pin to a net whose
# extracted wires lack it, so the timer estimates that net until the edit is routed
# and extracted again, which the edit's own step does at once.
# The hooks name the checks that end a run and hold the procedures by which the
# stages edit a routed layout.
PNR_CHECKED := laypnr --no-guess --allow STA-9764,STA-9760,STA-3792,STA-1122,STA-1556,DRT-9890,RCX-0572,RCX-0577,ANT-9700,STA-3192 -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
PNR_HOOK := tools/pnr_checks.tcl tools/pnr_edits.tcl
SIM := poppy
EQCHECK := eqcheck
SYNTH_VERSION := $(shell gatesyn --version)

empty :=
space := $(empty) $(empty)
comma := ,

# SYNTHESIS
# $(call synthesize,TOP,SDC,FILES,RESETS,BLACKBOXES,BLOCK_LIBS) writes $@ and its reports beside it.
define synthesize
	@$(build_guard)
	@echo "synthesis of $(1): $(@D)/synth.log"
	@rm -rf $(@D)/stages
	@mkdir -p $(@D)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=$(2) SYNTH_FILES='$(3)' SYNTH_RESETS='$(4)' SYNTH_BLACKBOXES='$(5)' \
	SYNTH_LIBS='$(LIB_SS) $(6) $(MACRO_LIBS)' SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_RC=$(PLATFORM)/setRC.tcl SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(LAYOUT_THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]|PROOF-001' $(@D)/synth.log | grep -v 'WIR-001' || true
endef

# EQUIVALENCE
# $(call equivalence,TOP,RTL,NETLIST,STAGES,FOLDER,CLOCKS,CONSTANTS,REMOVED_OUTPUTS)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder and reads copies one folder below.
define equivalence
	@echo "equivalence of $(3) with the RTL of $(1): $(5)"
	@rm -rf $(5)
	@mkdir -p $(5)/in
	@$(SYNTH) ref --top $(1) $(foreach library,$(LIB_SS) $(MACRO_LIBS),--lib $(library)) \
	  $(foreach port,$(8),--remove-port $(port)) --findings $(5)/in/findings.txt \
	  -o $(5)/in/$(1).ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	@tclsh scripts/drop_outputs.tcl $(3) $(5)/in/$(1).v $(8)
	@cp -r $(4) $(5)/in/stages
	@sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach library,$(LIB_SS) $(MACRO_LIBS),'$(library)'))|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(5)/in/findings.txt && echo dont_care || echo free)|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(6))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
	    -e "s|@CONSTANTS@|$(7)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(5)/job.yaml
	@cd $(5) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.log || tail -5 eqcheck.out; exit $$status
endef
# $(call equivalence_differs,FOLDER) passes only where the job in FOLDER found a difference.
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/eqcheck.log
