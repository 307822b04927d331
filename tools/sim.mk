# SIMULATION
# Netlists run from x with the kit's cell models, copied for every flavour by
# scripts/sim_cells.tcl, and without specify blocks. The root Makefile gives
# SIM_CELLS and SRAM_MODELS.
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_GATES = -nospecify

# A check ends with $(call sim_verdict,FOLDER,EXPECTED). With EXPECTED empty it
# passes when the check passed. Otherwise the input is a bad one, and it passes
# only when the check failed and the logs in FOLDER hold every pattern of
# EXPECTED, separated by semicolons.
define sim_verdict
	@status=$$(cat $(1)/status); patterns='$(2)'; \
	if test -z "$$patterns"; then exit $$status; fi; \
	if test $$status -eq 0; then echo "the check passed on a bad input ($(1))"; exit 1; fi; \
	IFS=';'; for pattern in $$patterns; do \
	  grep -q -E -- "$$pattern" $(1)/*.log || { echo "the check failed, but not with '$$pattern' ($(1))"; exit 1; }; \
	done; \
	echo "failed as expected: $$patterns"
endef

# SCAN SHIFT
# $(call scan_shift,TOP,SETTINGS,NETLISTS,FOLDER,EXPECTED) traces the chains of
# NETLISTS and shifts a pattern through all of them at once with scan_en high.
define scan_shift
	@echo "scan shift of $(1) in $(firstword $(3)): $(4)"
	@rm -rf $(4)
	@mkdir -p $(4)
	@status=0; \
	tclsh scripts/scan_chains.tcl -top $(1) -settings $(2) -clocks 'clk apb_clk' -plusargs $(4)/chains.f $(3) \
	  > $(4)/trace.log 2>&1 || status=1; \
	cat $(4)/trace.log; \
	if test -s $(4)/chains.f; then \
	  $(SIM_RUN) $(SIM_GATES) $(if $(filter rac_top,$(1)),+define+SCAN_TOP) --top rac_scan_shift_tb -f $(4)/chains.f \
	    $(SIM_CELLS) $(SRAM_MODELS) $(3) tb/rac_scan_shift_tb.sv > $(4)/sim.log 2>&1 || status=1; \
	  grep -E '^(chain |ERROR|FATAL|SCAN SHIFT)' $(4)/sim.log || tail -20 $(4)/sim.log; \
	  grep -q '^SCAN SHIFT PASSED' $(4)/sim.log || status=1; \
	else \
	  status=1; \
	fi; \
	echo $$status > $(4)/status
	$(call sim_verdict,$(4),$(5))
endef

# RESET
# $(call reset_x,FILES,FOLDER,LEVEL,EXPECTED) runs rac_top from x through both
# resets, idle, and fails on any control output that is x or z afterwards.
# LEVEL is rtl or gates.
define reset_x
	@echo "reset x check of the $(3) of rac_top: $(2)"
	@rm -rf $(2)
	@mkdir -p $(2)
	@status=0; \
	$(SIM_RUN) $(if $(filter gates,$(3)),$(SIM_GATES)) --top rac_reset_x_tb \
	  $(SIM_CELLS) $(SRAM_MODELS) $(1) tb/rac_reset_x_tb.sv > $(2)/sim.log 2>&1 || status=1; \
	grep -E 'after reset|: (known|unknown)|RESET X' $(2)/sim.log || tail -20 $(2)/sim.log; \
	grep -q '^RESET X PASSED' $(2)/sim.log || status=1; \
	echo $$status > $(2)/status
	$(call sim_verdict,$(2),$(4))
endef

# BENCH RUN
# $(call bench_run,FILES,PLUSARGS,FOLDER,EXPECTED) runs the top-level testbench
# on FILES, the RTL of a bad input, and fails on any failed check or assertion.
define bench_run
	@echo "bench $(2) on $(firstword $(1)): $(3)"
	@rm -rf $(3)
	@mkdir -p $(3)
	@status=0; \
	$(SIM_RUN) --top rac_tb $(SIM_CELLS) $(SRAM_MODELS) $(1) $(BENCH_FILES) $(2) +period_ns=1 > $(3)/sim.log 2>&1 || status=1; \
	grep -q '^BENCH PASS' $(3)/sim.log || status=1; \
	echo $$status > $(3)/status
	$(call sim_verdict,$(3),$(4))
endef

# BENCH RUNS OF TWO TESTS
# $(call bench_pairs,FILES,LIST,FOLDER,EXPECTED) runs each run of two tests that
# LIST names (lines of scripts/bench_pair.py --list), and each of its tests
# alone, on FILES with +verbose, and compares their lines with
# scripts/bench_pair.py. A run that crashes or fails leaves no BENCH PASS, and
# the comparison then fails.
define bench_pairs
	@echo "bench runs of two tests on $(firstword $(1)): $(3)"
	@rm -rf $(3)
	@mkdir -p $(3)
	@status=0; \
	test -s $(2) || { echo "no run of two tests in $(2)"; status=1; }; \
	while IFS=$$'\t' read -r name pair first second; do \
	  for run in pair first second; do \
	    $(SIM_RUN) --top rac_tb $(SIM_CELLS) $(SRAM_MODELS) $(1) $(BENCH_FILES) $${!run} +verbose +period_ns=1 \
	      > $(3)/$$name.$$run.log 2>&1 || true; \
	  done; \
	  python3 scripts/bench_pair.py $(3)/$$name.pair.log $(3)/$$name.first.log $(3)/$$name.second.log \
	    > $(3)/$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(tail -1 $(3)/$$name.log)"; \
	done < $(2); \
	echo $$status > $(3)/status
	$(call sim_verdict,$(3),$(4))
endef
