# FINAL REVISION
# The final revision is the frozen RTL with final.patch applied, in a copy under
# build/final, so that rtl/ and the base revision's database stay as they are.
FINAL := $(BUILD)/final
FINAL_PATCH := eco/final.patch
FINAL_RTL := $(FINAL)/rtl/patched
json_paths = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
FINAL_BANK_FILES = $(call json_paths,designs/rac_bank_final.json)
FINAL_BANK_NETLIST := $(FINAL)/rac_bank/synth/rac_bank.v

.PHONY: final-rtl final-bench final-synth-bank final-route-bank

$(FINAL)/rtl.key: FORCE
	$(call content_key,$(sort $(wildcard rtl/*.sv)) $(FINAL_PATCH),)

$(FINAL_RTL): $(FINAL)/rtl.key
	rm -rf $(FINAL)/rtl
	cp -r rtl $(FINAL)/rtl
	patch --no-backup-if-mismatch --quiet --forward --remove-empty-files -d $(FINAL) -p1 < $(FINAL_PATCH)
	touch $@

final-rtl: $(FINAL_RTL)

# TESTBENCH
final-bench: $(FINAL_RTL)
	signoff run signoff/rac_top_final.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/final_bench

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
