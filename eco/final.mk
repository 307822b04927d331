# FINAL REVISION
# The final revision is the frozen RTL with final.patch applied, in a copy under
# build/final, so that rtl/ and the base revision's database stay as they are.
FINAL := $(BUILD)/final
FINAL_PATCH := eco/final.patch
FINAL_RTL := $(FINAL)/rtl/patched
json_paths = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
FINAL_BANK_FILES = $(call json_paths,designs/rac_bank_final.json)
FINAL_TOP_FILES = $(call json_paths,designs/rac_top_final.json)
FINAL_BANK_NETLIST := $(FINAL)/rac_bank/synth/rac_bank.v

.PHONY: final-rtl final-bench final-synth-bank final-route-bank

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
	signoff run signoff/rac_top_final.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/final_bench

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

# SYNTHESIS: RAC_BANK
$(FINAL)/rac_bank/synth/inputs.key: $(FINAL_RTL) FORCE
	$(call content_key,$(FINAL_BANK_FILES) constraints/rac_bank.func.sdc constraints/rac_bank.common.sdc tools/synth.tcl,$(SYNTH_SETTINGS))

$(FINAL_BANK_NETLIST): $(FINAL)/rac_bank/synth/inputs.key
	$(call synthesize,rac_bank,constraints/rac_bank.func.sdc,$(FINAL_BANK_FILES),rst_n,,)
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/rac_bank.cell_report.txt

final-synth-bank: $(FINAL_BANK_NETLIST)

# LAYOUT: RAC_BANK
# The final revision's bank is laid out by the base revision's flow and settings
# in the frozen outline, in a build folder of its own.
FINAL_BANK_RESULTS := $(FINAL)/rac_bank/place
FINAL_BANK_DEF := $(FINAL)/rac_bank/final/rac_bank.def

$(FINAL_BANK_DEF): $(FINAL_BANK_NETLIST) FORCE
	@$(build_guard)
	@mkdir -p $(FINAL)/rac_bank
	@echo "layout of the final revision's rac_bank: $(FINAL)/rac_bank/final.log"
	@DESIGN=rac_bank STOP_AFTER=final THREADS=$(LAYOUT_THREADS) NETLIST=$(FINAL_BANK_NETLIST) RESULTS=$(FINAL_BANK_RESULTS) \
	  HANDOFF=$(FINAL)/rac_bank/final LIB_COPIES=$(FINAL)/rac_bank/libs PNR_HOOK=$(PNR_HOOK) $(PNR_CHECKED) flow/run.tcl \
	  > $(FINAL)/rac_bank/final.log 2>&1 || { tail -30 $(FINAL)/rac_bank/final.log; exit 1; }

final-route-bank: $(FINAL_BANK_DEF)
