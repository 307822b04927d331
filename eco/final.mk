# FINAL REVISION
# The final revision is the frozen RTL with final.patch applied, in a copy under
# build/final, so that rtl/ and the base revision's database stay as they are.
# Its levels are built and judged by the root Makefile's recipes with
# REVISION=final.
FINAL := $(ROOT_BUILD)/final
FINAL_PATCH := eco/final.patch
FINAL_TOP_FILES = $(call json_paths,designs/rac_top_final.json)

.PHONY: final-rtl final-bench final-synth-bank final-route-bank final-route-top

FINAL_TB_PATCH := eco/final_tb.patch

$(FINAL)/rtl.key: FORCE
	$(call content_key,$(sort $(wildcard rtl/*.sv tb/*.sv)) model/rac_ref_pkg.sv $(FINAL_PATCH) $(FINAL_TB_PATCH),)

# The testbench and reference model of the final revision are patched copies too.
$(FINAL_RTL): $(FINAL)/rtl.key
	rm -rf $(FINAL)/rtl $(FINAL)/tb $(FINAL)/model
	mkdir -p $(FINAL)/model
	cp -r rtl $(FINAL)/rtl
	cp -r tb $(FINAL)/tb
	cp model/rac_ref_pkg.sv $(FINAL)/model/
	patch --no-backup-if-mismatch --quiet --forward --remove-empty-files -d $(FINAL) -p1 < $(FINAL_PATCH)
	patch --no-backup-if-mismatch --quiet --forward -d $(FINAL) -p1 < $(FINAL_TB_PATCH)
	touch $@

final-rtl: $(FINAL_RTL)

# TESTBENCH
final-bench: $(FINAL_RTL)
	signoff run signoff/rac_top_final.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/final_bench

# BAD INPUTS
# Each new run of the final revision must fail on a copy of its RTL with one fault
# that the run is written to find (tests/cases/final_*).
FINAL_BENCH_FILES = $(FINAL)/model/rac_ref_pkg.sv $(FINAL)/tb/rac_tb_checker.sv $(FINAL)/tb/rac_tb.sv
FINAL_CASES := final_stall_counted final_no_fallback final_marks_dropped final_mark_unforwarded final_mark_every_hit
.PHONY: final-bad-inputs
final-bad-inputs: BENCH_FILES = $(FINAL_BENCH_FILES)
final-bad-inputs: $(FINAL_RTL) $(SIM_CELLS)
	@for case in $(FINAL_CASES); do \
	  name=$$case; rm -rf $(FINAL)/bad/$$name && mkdir -p $(FINAL)/bad/$$name && cp -r $(FINAL)/rtl $(FINAL)/bad/$$name/ && \
	  rm -f $(FINAL)/bad/$$name/rtl/patched && \
	  patch -s -p1 -d $(FINAL)/bad/$$name < tests/cases/$$name/rtl.patch || exit 1; \
	done
	$(call bench_run,$(patsubst $(FINAL)/rtl/%,$(FINAL)/bad/final_stall_counted/rtl/%,$(FINAL_TOP_FILES)),+test=final_history,$(FINAL)/bad/final_stall_counted/sim,FAIL|ERROR|Error)
	$(call bench_run,$(patsubst $(FINAL)/rtl/%,$(FINAL)/bad/final_no_fallback/rtl/%,$(FINAL_TOP_FILES)),+test=final_victim,$(FINAL)/bad/final_no_fallback/sim,FAIL|ERROR|Error)
	$(call bench_run,$(patsubst $(FINAL)/rtl/%,$(FINAL)/bad/final_marks_dropped/rtl/%,$(FINAL_TOP_FILES)),+test=final_marks,$(FINAL)/bad/final_marks_dropped/sim,FAIL|ERROR|Error)
	$(call bench_run,$(patsubst $(FINAL)/rtl/%,$(FINAL)/bad/final_mark_unforwarded/rtl/%,$(FINAL_TOP_FILES)),+test=final_traffic,$(FINAL)/bad/final_mark_unforwarded/sim,FAIL|ERROR|Error)
	$(call bench_run,$(patsubst $(FINAL)/rtl/%,$(FINAL)/bad/final_mark_every_hit/rtl/%,$(FINAL_TOP_FILES)),+test=workload,$(FINAL)/bad/final_mark_every_hit/sim,FAIL|ERROR|Error)

# RUNS OF TWO TESTS
# The final revision's bench holds sixteen tests in twelve runs: four runs hold two
# tests, the second after a reset of both domains as at power-on. Each such run must
# print, line for line, what each of its tests prints alone (scripts/bench_pair.py),
# and the comparison must fail on a bench whose restart keeps the first test's random
# stream (tests/cases/bench_pair_reseed_dropped).
FINAL_PAIRS := $(FINAL)/pairs
FINAL_BAD_PAIR := $(FINAL)/bad/bench_pair_reseed_dropped
.PHONY: final-bench-pairs test-final-bench-pairs
final-bench-pairs: BENCH_FILES = $(FINAL_BENCH_FILES)
final-bench-pairs: $(FINAL_RTL) $(SIM_CELLS)
	@mkdir -p $(FINAL_PAIRS)
	@python3 scripts/bench_pair.py --list designs/rac_top_final.json designs/rac_bank_final.json > $(FINAL)/pairs.list
	$(call bench_pairs,$(FINAL_TOP_FILES),$(FINAL)/pairs.list,$(FINAL_PAIRS),)

test-final-bench-pairs: BENCH_FILES = $(FINAL)/model/rac_ref_pkg.sv $(FINAL_BAD_PAIR)/tb/rac_tb_checker.sv $(FINAL_BAD_PAIR)/tb/rac_tb.sv
test-final-bench-pairs: $(FINAL_RTL) $(SIM_CELLS)
	@rm -rf $(FINAL_BAD_PAIR) && mkdir -p $(FINAL_BAD_PAIR) && cp -r $(FINAL)/tb $(FINAL_BAD_PAIR)/
	@patch -s -p1 -d $(FINAL_BAD_PAIR) < tests/cases/bench_pair_reseed_dropped/tb.patch
	@python3 scripts/bench_pair.py --list designs/rac_top_final.json | grep '^random_' > $(FINAL_BAD_PAIR)/pairs.list
	$(call bench_pairs,$(FINAL_TOP_FILES),$(FINAL_BAD_PAIR)/pairs.list,$(FINAL_BAD_PAIR)/sim,second test: line [0-9]+ of [0-9]+ differs)

# LAYOUT
# Both levels of the final revision are laid out by the base revision's flow and
# settings in the frozen outline, in build/final.
final-synth-bank final-route-bank final-route-top: final-%:
	$(MAKE) --no-print-directory REVISION=final $*
