SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD := build

include tools/flow.mk

# KIT
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SS := $(call kit_libs,SS)
LIB_TT := $(call kit_libs,TT)
LIB_FF := $(call kit_libs,FF)
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM)/lef/%.lef)

# CELLS NOT USED
# The platform bars the *xp* and *x1p* sizes. Scan flops are swapped in after the
# floorplan, and DFFHQx4 has no scan twin. Flops and latches come from the first
# flavour alone, so that scan swap and clock tree see one kind.
SEQUENTIAL_OTHER_VTS := $(foreach vt,$(wordlist 2,$(words $(VTS)),$(VTS)),\
  $(foreach kind,DFF DHL DLL,$(kind)*_ASAP7_75t_$(vt:%VT=%)))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* $(SEQUENTIAL_OTHER_VTS)

# DESIGN FILES
json_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(sort $(wildcard $(pattern))))
TOP_FILES := $(call json_files,design.json)
BANK_FILES := $(call json_files,designs/rac_bank.json)

# CONTENT KEYS
# A key changes only when the content of what a stage reads, or its settings, change,
# so a stage restarts after an edit and not after a touch or a fresh checkout.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
SYNTH_SETTINGS := $(SYNTH_VERSION) $(LIB_SS) $(MACROS) $(DONT_USE)

.PHONY: all synth-bank synth-top place-bank bank-views place-top route-bank route-top model test early early-bank early-top \
  equiv-bank check-floorplan check-floorplan-top cell-report signoff FORCE
all: synth-bank synth-top

# SYNTHESIS: RAC_BANK
BANK_NETLIST := $(BUILD)/rac_bank/synth/rac_bank.v

$(BUILD)/rac_bank/synth/inputs.key: FORCE
	$(call content_key,$(BANK_FILES) constraints/rac_bank.func.sdc constraints/rac_bank.common.sdc tools/synth.tcl,$(SYNTH_SETTINGS))

$(BANK_NETLIST): $(BUILD)/rac_bank/synth/inputs.key
	$(call synthesize,rac_bank,constraints/rac_bank.func.sdc,$(BANK_FILES),rst_n,,)
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/rac_bank.cell_report.txt

synth-bank: $(BANK_NETLIST)

# SYNTHESIS: RAC_TOP
# The bank is a black box here, timed by its slow view once its layout has written one.
TOP_NETLIST := $(BUILD)/rac_top/synth/rac_top.v

$(BUILD)/rac_top/synth/inputs.key: FORCE
	$(call content_key,$(TOP_FILES) constraints/rac_top.func.sdc constraints/rac_top.common.sdc tools/synth.tcl $(wildcard $(BANK_LIB_SS)),$(SYNTH_SETTINGS))

$(TOP_NETLIST): $(BUILD)/rac_top/synth/inputs.key
	$(call synthesize,rac_top,constraints/rac_top.func.sdc,$(TOP_FILES),rst_n apb_rst_n,rac_bank,$(wildcard $(BANK_LIB_SS)))
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/rac_top.cell_report.txt

synth-top: $(TOP_NETLIST)

# LAYOUT HOOKS
# flow/run.tcl runs the layout of one level and restarts at the first stage whose
# content changed, so it is called every time. The files below are what it writes.
BANK_PLACE_STOP ?= detail_place
BANK_PLACED_DB ?= $(BUILD)/rac_bank/place/9_detail_place.odb
BANK_PLACED_DEF ?= $(BUILD)/rac_bank/place/9_detail_place.def
BANK_PLACED_NETLIST ?= $(BUILD)/rac_bank/place/rac_bank.v
BANK_ROUTE_STOP ?= final
BANK_DEF ?= $(BUILD)/rac_bank/final/rac_bank.def
BANK_GDS ?= $(BUILD)/rac_bank/final/rac_bank.gds
BANK_LEF ?= $(BUILD)/rac_bank/views/rac_bank.lef
BANK_LIB_SS ?= $(BUILD)/rac_bank/views/rac_bank_ss.lib
BANK_LIB_TT ?= $(BUILD)/rac_bank/views/rac_bank_tt.lib
BANK_LIB_FF ?= $(BUILD)/rac_bank/views/rac_bank_ff.lib
TOP_PLACE_STOP ?= detail_place
TOP_PLACED_DEF ?= $(BUILD)/rac_top/place/9_detail_place.def
TOP_ROUTE_STOP ?= final
TOP_DEF ?= $(BUILD)/rac_top/final/rac_top.def
TOP_GDS ?= $(BUILD)/rac_top/final/rac_top.gds
TOP_LAYOUT_SETTINGS ?= BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB_SS)
CHECK_FLOORPLAN ?= DESIGN=rac_bank DEF=$(BANK_PLACED_DEF) $(PNR) flow/check_floorplan.tcl

# $(call layout,DESIGN,LAST_STAGE,SETTINGS,FILES_WRITTEN)
define layout
	@test -f flow/run.tcl || { echo "flow/run.tcl is not there, so the layout of $(1) cannot run"; exit 1; }
	@mkdir -p $(BUILD)/$(1)
	@echo "layout of $(1) up to $(2): $(BUILD)/$(1)/$(2).log"
	@DESIGN=$(1) STOP_AFTER=$(2) THREADS=$(THREADS) PNR_HOOK=$(PNR_HOOK) $(3) $(PNR_CHECKED) flow/run.tcl > $(BUILD)/$(1)/$(2).log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@for file in $(4); do test -f $$file || { echo "the layout did not write $$file"; exit 1; }; done
endef

$(BANK_PLACED_DEF): $(BANK_NETLIST) FORCE
	$(call layout,rac_bank,$(BANK_PLACE_STOP),,$(BANK_PLACED_DEF) $(BANK_PLACED_DB))

$(BANK_PLACED_NETLIST): $(BANK_PLACED_DEF)
	@echo "netlist of $(BANK_PLACED_DB): $@"
	@LAYOUT_DB=$(BANK_PLACED_DB) NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { tail -20 $(@D)/write_netlist.log; exit 1; }

place-bank: $(BANK_PLACED_DEF)

$(BANK_DEF): $(BANK_NETLIST) FORCE
	$(call layout,rac_bank,$(BANK_ROUTE_STOP),,$(BANK_DEF) $(BANK_GDS) $(BANK_LEF) $(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF))

route-bank: $(BANK_DEF)

# BANK VIEWS
# Until the bank is routed, the top is placed against an abstract and a slow view
# of the placed bank, which makes its figures estimates.
define bank_view
	@LAYOUT_DB=$(BANK_PLACED_DB) BANK_LEF=$(BANK_LEF) BANK_LIB=$(2) CORNER=$(1) $(PNR) flow/views.tcl \
	  > $(BUILD)/rac_bank/views_$(1).log 2>&1 || { tail -20 $(BUILD)/rac_bank/views_$(1).log; exit 1; }
endef

$(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF) $(BANK_LEF) &: $(BANK_PLACED_DEF)
	@echo "views of the placed bank: $(BUILD)/rac_bank/views_*.log"
	@mkdir -p $(BUILD)/rac_bank/views
	$(call bank_view,SS,$(BANK_LIB_SS))
	$(call bank_view,TT,$(BANK_LIB_TT))
	$(call bank_view,FF,$(BANK_LIB_FF))

bank-views: $(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF) $(BANK_LEF)

$(TOP_PLACED_DEF): $(TOP_NETLIST) $(BANK_LIB_SS) $(BANK_LEF) FORCE
	$(call layout,rac_top,$(TOP_PLACE_STOP),$(TOP_LAYOUT_SETTINGS),$(TOP_PLACED_DEF))

place-top: $(TOP_PLACED_DEF)

$(TOP_DEF): $(TOP_NETLIST) FORCE
	$(call layout,rac_top,$(TOP_ROUTE_STOP),$(TOP_LAYOUT_SETTINGS),$(TOP_DEF) $(TOP_GDS))

route-top: $(TOP_DEF)

check-floorplan: $(BANK_PLACED_DEF)
	$(CHECK_FLOORPLAN)

check-floorplan-top: $(TOP_PLACED_DEF)
	DESIGN=rac_top DEF=$(TOP_PLACED_DEF) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB_SS) $(PNR) flow/check_floorplan.tcl

# EQUIVALENCE
# The scan outputs are left out of both sides, and scan_en is held low, since the RTL
# has no chains.
EQUIV_BANK_NETLIST ?= $(BANK_PLACED_NETLIST)
BUILD_FOLDER = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing: link it to a build folder under /var/cache))

equiv-bank: $(EQUIV_BANK_NETLIST) $(BANK_NETLIST)
	$(call equivalence,rac_bank,$(BANK_FILES),$(EQUIV_BANK_NETLIST),$(BUILD)/rac_bank/synth/stages,$(BUILD_FOLDER)/rac_bank/equiv,'clk',scan_en: 0,scan_out)

# CHECKS
TEST_CHECKS := lock,design,bench,mutants
EARLY_BANK_LAYOUT ?= $(BANK_PLACED_DEF)
SLVT_LIMIT_PCT := 32

test:
	signoff run signoff/rac_top.toml --only $(TEST_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/rac_top.test

early: early-bank early-top

early-bank: $(EARLY_BANK_LAYOUT)
	signoff run signoff/rac_bank.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/rac_bank.early

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/rac_top.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/rac_top.early

cell-report: $(BANK_NETLIST) $(TOP_NETLIST)
	tclsh scripts/cell_report.tcl $(BANK_NETLIST) $(SLVT_LIMIT_PCT)
	tclsh scripts/cell_report.tcl $(TOP_NETLIST) $(SLVT_LIMIT_PCT)

model:
	$(MAKE) -C model

# SIGN-OFF
# The bank's layout comes first, in a make of its own, so that the top's synthesis
# sees the bank's views. The bank's sign-off runs first too, since the top's level
# check looks for its verdict under build/signoff.
signoff:
	$(MAKE) route-bank
	$(MAKE) route-top check-floorplan
	signoff run signoff/rac_bank.toml -j $(THREADS) --out $(BUILD)/signoff/rac_bank
	signoff run signoff/rac_top.toml -j $(THREADS) --out $(BUILD)/signoff/rac_top
	tclsh scripts/cell_report.tcl $(BUILD)/signoff/rac_bank/layout/final.v $(SLVT_LIMIT_PCT)
	tclsh scripts/cell_report.tcl $(BUILD)/signoff/rac_top/layout/final.v $(SLVT_LIMIT_PCT)

FORCE:

print-%:
	@echo $($*)
