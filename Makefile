SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4

# REVISIONS
# The base revision builds in build/. The final revision is the frozen RTL with
# eco/final.patch applied, built by the same recipes in build/final
# (make REVISION=final). Sign-off runs of both land in build/signoff.
REVISION ?= base
ROOT_BUILD := build
ifeq ($(REVISION),base)
BUILD := $(ROOT_BUILD)
else ifeq ($(REVISION),final)
BUILD := $(ROOT_BUILD)/final
else
$(error REVISION is base or final, not $(REVISION))
endif
SIGNOFF_OUT := $(ROOT_BUILD)/signoff

# A layout or synthesis repeats exactly only with the same thread count, so theirs
# is fixed here and takes no part in THREADS, which the checks use.
LAYOUT_THREADS := 8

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
# The final revision's files are written by patching a copy of the RTL, so they
# are taken from its design files as they stand and made before synthesis.
json_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(sort $(wildcard $(pattern))))
json_paths = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
FINAL_RTL := $(ROOT_BUILD)/final/rtl/patched
ifeq ($(REVISION),final)
TOP_FILES := $(call json_paths,designs/rac_top_final.json)
BANK_FILES := $(call json_paths,designs/rac_bank_final.json)
RTL_READY := $(FINAL_RTL)
SUFFIX := _final
else
TOP_FILES := $(call json_files,design.json)
BANK_FILES := $(call json_files,designs/rac_bank.json)
RTL_READY :=
SUFFIX :=
endif
BANK_CONFIG := signoff/rac_bank$(SUFFIX).toml
TOP_CONFIG := signoff/rac_top$(SUFFIX).toml

# SIGN-OFF LOCK
# A sign-off run holds this lock while it reads the layouts. Every recipe that
# writes a netlist, a layout, a GDS or a view takes it for an instant first, so a
# second make cannot change what the run is judging.
SIGNOFF_LOCK := $(BUILD)/signoff.lock
build_guard = mkdir -p $(BUILD) && flock -n $(SIGNOFF_LOCK) true || { echo "a sign-off run is reading $(BUILD), so $@ is not rebuilt now"; exit 1; }

# CONTENT KEYS
# A key changes only when the content of what a stage reads, or its settings, change,
# so a stage restarts after an edit and not after a touch or a fresh checkout.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
SYNTH_SETTINGS := $(SYNTH_VERSION) $(LIB_SS) $(MACROS) $(DONT_USE) threads=$(LAYOUT_THREADS)

.PHONY: all synth-bank synth-top place-bank bank-views place-top route-bank route-top pictures power-feeds model test early early-bank early-top \
  equiv-bank equiv-bank-routed test-equiv-bank check-floorplan check-floorplan-top check-floorplan-final check-floorplan-top-final test-check-floorplan \
  test-check-spares cell-report signoff FORCE
all: synth-bank synth-top

# SYNTHESIS: RAC_BANK
BANK_NETLIST := $(BUILD)/rac_bank/synth/rac_bank.v

$(BUILD)/rac_bank/synth/inputs.key: $(RTL_READY) FORCE
	$(call content_key,$(BANK_FILES) constraints/rac_bank.func.sdc constraints/rac_bank.common.sdc tools/synth.tcl,$(SYNTH_SETTINGS))

$(BANK_NETLIST): $(BUILD)/rac_bank/synth/inputs.key
	$(call synthesize,rac_bank,constraints/rac_bank.func.sdc,$(BANK_FILES),rst_n,,)
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/rac_bank.cell_report.txt

synth-bank: $(BANK_NETLIST)

# SYNTHESIS: RAC_TOP
# The bank is a black box here, timed by its slow view once its layout has written one.
TOP_NETLIST := $(BUILD)/rac_top/synth/rac_top.v

$(BUILD)/rac_top/synth/inputs.key: $(RTL_READY) FORCE
	$(call content_key,$(TOP_FILES) constraints/rac_top.func.sdc constraints/rac_top.common.sdc tools/synth.tcl $(wildcard $(BANK_LIB_SS)),$(SYNTH_SETTINGS))

$(TOP_NETLIST): $(BUILD)/rac_top/synth/inputs.key
	$(call synthesize,rac_top,constraints/rac_top.func.sdc,$(TOP_FILES),rst_n apb_rst_n,rac_bank,$(wildcard $(BANK_LIB_SS)))
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/rac_top.cell_report.txt

synth-top: $(TOP_NETLIST)

# LAYOUT
# flow/run.tcl runs the layout of one level and restarts at the first stage whose
# content changed, or at global placement where that stage comes later, so it is
# called every time. The files below are what it writes.
BANK_STAGES := $(BUILD)/rac_bank/place
BANK_PLACE_STOP ?= detail_place
BANK_PLACED_DB ?= $(BANK_STAGES)/9_detail_place.odb
BANK_PLACED_DEF ?= $(BANK_STAGES)/9_detail_place.def
BANK_PLACED_NETLIST ?= $(BANK_STAGES)/rac_bank.v
BANK_ROUTED_DB ?= $(BANK_STAGES)/14_final.odb
BANK_FINAL := $(BUILD)/rac_bank/final
BANK_DEF ?= $(BANK_FINAL)/rac_bank.def
BANK_SPEF ?= $(BANK_FINAL)/rac_bank.spef
BANK_GDS ?= $(BANK_FINAL)/rac_bank.gds
BANK_VIEWS := $(BUILD)/rac_bank/views
BANK_LEF ?= $(BANK_VIEWS)/rac_bank.lef
BANK_LIB_SS ?= $(BANK_VIEWS)/rac_bank_ss.lib
BANK_LIB_TT ?= $(BANK_VIEWS)/rac_bank_tt.lib
BANK_LIB_FF ?= $(BANK_VIEWS)/rac_bank_ff.lib
TOP_STAGES := $(BUILD)/rac_top/place
TOP_PLACE_STOP ?= detail_place
TOP_PLACED_DB ?= $(TOP_STAGES)/9_detail_place.odb
TOP_PLACED_DEF ?= $(TOP_STAGES)/9_detail_place.def
TOP_ROUTED_DB ?= $(TOP_STAGES)/14_final.odb
TOP_FINAL := $(BUILD)/rac_top/final
TOP_DEF ?= $(TOP_FINAL)/rac_top.def
TOP_SPEF ?= $(TOP_FINAL)/rac_top.spef
TOP_GDS ?= $(TOP_FINAL)/rac_top.gds
TOP_LAYOUT_SETTINGS ?= BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB_SS) BANK_LIB_FF=$(BANK_LIB_FF)
CHECK_FLOORPLAN ?= DESIGN=rac_bank DEF=$(BANK_PLACED_DEF) $(PNR) flow/check_floorplan.tcl

# $(call layout,DESIGN,LAST_STAGE,SETTINGS,FILES_WRITTEN)
define layout
	@test -f flow/run.tcl || { echo "flow/run.tcl is not there, so the layout of $(1) cannot run"; exit 1; }
	@$(build_guard)
	@mkdir -p $(BUILD)/$(1)
	@echo "layout of $(1) up to $(2): $(BUILD)/$(1)/$(2).log"
	@DESIGN=$(1) STOP_AFTER=$(2) THREADS=$(LAYOUT_THREADS) PNR_HOOK='$(PNR_HOOK)' NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  RESULTS=$(BUILD)/$(1)/place HANDOFF=$(BUILD)/$(1)/final LIB_COPIES=$(BUILD)/$(1)/libs \
	  $(3) $(PNR_CHECKED) flow/run.tcl > $(BUILD)/$(1)/$(2).run.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/$(2).run.log; exit 1; }
	@if grep -q '^All stages up to' $(BUILD)/$(1)/$(2).run.log && test -f $(BUILD)/$(1)/$(2).log; then \
	  mv $(BUILD)/$(1)/$(2).run.log $(BUILD)/$(1)/$(2).recheck.log; \
	  echo "all stages were current; the stages' own log stays in $(BUILD)/$(1)/$(2).log"; \
	else mv $(BUILD)/$(1)/$(2).run.log $(BUILD)/$(1)/$(2).log; fi
	@for file in $(4); do test -f $$file || { echo "the layout did not write $$file"; exit 1; }; done
endef

# GDS MERGE
# KLayout streams the routed DEF with the cells' layouts. The SRAMs of the kit
# have no layout, so their cells stay empty, and the top takes the bank's GDS.
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
KLAYOUT ?= klayout

# $(call merge_gds,DESIGN,DEF,GDS_FILES,LEF_FILES)
define merge_gds
	@$(build_guard)
	@echo "GDS of $(1): $(@D)/gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/$(1).lyt --lef-files $(TECH_LEF) $(4) --reference-dir $(@D) > $(@D)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(3)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/$(1).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
endef

# RAC_BANK
$(BANK_PLACED_DEF): $(BANK_NETLIST) FORCE
	$(call layout,rac_bank,$(BANK_PLACE_STOP),,$(BANK_PLACED_DEF) $(BANK_PLACED_DB))

$(BANK_PLACED_NETLIST): $(BANK_PLACED_DEF)
	@echo "netlist of $(BANK_PLACED_DB): $@"
	@LAYOUT_DB=$(BANK_PLACED_DB) NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { tail -20 $(@D)/write_netlist.log; exit 1; }

place-bank: $(BANK_PLACED_DEF)

$(BANK_DEF): $(BANK_NETLIST) FORCE
	$(call layout,rac_bank,final,,$(BANK_DEF) $(BANK_SPEF) $(BANK_ROUTED_DB))

# The DEF is checked on every make, so the GDS follows its content, not its date.
$(BANK_FINAL)/gds.key: $(BANK_DEF)
	$(call content_key,$(BANK_DEF) $(CELL_GDS),merge)

$(BANK_GDS): $(BANK_FINAL)/gds.key
	$(call merge_gds,rac_bank,$(BANK_DEF),$(CELL_GDS),$(CELL_LEFS) $(MACRO_LEFS))

route-bank: $(BANK_GDS) bank-views

# BANK VIEWS
# The top is laid out against the routed bank's abstract and timing views, one
# corner a session. CI places the top against views of the placed bank instead
# (BANK_VIEWS_FROM=placed), which makes its top figures estimates.
BANK_VIEWS_FROM ?= routed
ifeq ($(BANK_VIEWS_FROM),placed)
BANK_VIEW_INPUTS := LAYOUT_DB=$(BANK_PLACED_DB)
BANK_VIEW_SOURCE := $(BANK_PLACED_DEF)
else
BANK_VIEW_INPUTS := LAYOUT_DB=$(BANK_ROUTED_DB) SPEF=$(BANK_SPEF)
BANK_VIEW_SOURCE := $(BANK_DEF)
endif

# A build folder holds one kind of bank views. Views of the other kind would make
# the top synthesize and lay out again against them, so a make that asks for the
# other kind stops here and wants a build folder of its own.
BUILT_VIEWS_FROM := $(shell cat $(BUILD)/views_from 2>/dev/null)
ifneq ($(BUILT_VIEWS_FROM),)
ifneq ($(BUILT_VIEWS_FROM),$(BANK_VIEWS_FROM))
$(error $(BUILD) holds a build against the $(BUILT_VIEWS_FROM) bank's views, not the $(BANK_VIEWS_FROM) one's: link build to another folder)
endif
endif

$(BANK_VIEWS)/source.key: $(BANK_VIEW_SOURCE)
	$(call content_key,$(BANK_VIEW_SOURCE) flow/views.tcl constraints/rac_bank.func.sdc constraints/rac_bank.common.sdc,$(BANK_VIEWS_FROM))

define bank_view
	@$(BANK_VIEW_INPUTS) BANK_LEF=$(BANK_LEF) BANK_LIB=$(2) CORNER=$(1) $(PNR) flow/views.tcl \
	  > $(BANK_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(BANK_VIEWS)/views_$(1).log; exit 1; }
endef

$(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF) $(BANK_LEF) &: $(BANK_VIEWS)/source.key
	@$(build_guard)
	@echo "views of the $(BANK_VIEWS_FROM) bank: $(BANK_VIEWS)/views_*.log"
	@mkdir -p $(BANK_VIEWS)
	@echo $(BANK_VIEWS_FROM) > $(BUILD)/views_from
	$(call bank_view,SS,$(BANK_LIB_SS))
	$(call bank_view,TT,$(BANK_LIB_TT))
	$(call bank_view,FF,$(BANK_LIB_FF))

bank-views: $(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF) $(BANK_LEF)

# RAC_TOP
$(TOP_PLACED_DEF): $(TOP_NETLIST) $(BANK_LIB_SS) $(BANK_LIB_FF) $(BANK_LEF) FORCE
	$(call layout,rac_top,$(TOP_PLACE_STOP),$(TOP_LAYOUT_SETTINGS),$(TOP_PLACED_DEF))

place-top: $(TOP_PLACED_DEF)

$(TOP_DEF): $(TOP_NETLIST) $(BANK_LIB_SS) $(BANK_LIB_FF) $(BANK_LEF) FORCE
	$(call layout,rac_top,final,$(TOP_LAYOUT_SETTINGS),$(TOP_DEF) $(TOP_SPEF) $(TOP_ROUTED_DB))

$(TOP_FINAL)/gds.key: $(TOP_DEF) $(BANK_GDS)
	$(call content_key,$(TOP_DEF) $(CELL_GDS) $(BANK_GDS) $(BANK_LEF),merge)

$(TOP_GDS): $(TOP_FINAL)/gds.key
	$(call merge_gds,rac_top,$(TOP_DEF),$(CELL_GDS) $(BANK_GDS),$(CELL_LEFS) $(MACRO_LEFS) $(BANK_LEF))

route-top: $(TOP_GDS)

# PICTURES
# The routed layouts are drawn by OpenROAD and cut down to a small palette for the
# documents, which hold the pictures that this target writes.
# $(call picture,DESIGN,DEF,IMAGE)
define picture
	@echo "picture of $(2): $(3)"
	@mkdir -p $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen DESIGN=$(1) DEF=$(2) IMAGE=$(BUILD)/pictures/$(1).png IMAGE_WIDTH=900 BANK_LEF=$(BANK_LEF) \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/pictures/$(1).log 2>&1 || { tail -20 $(BUILD)/pictures/$(1).log; exit 1; }
	@convert $(BUILD)/pictures/$(1).png -resize 480x -colors 32 $(3)
endef

pictures: $(BANK_DEF) $(TOP_DEF)
	$(call picture,rac_bank,$(BANK_DEF),doc/images/rac_bank_routed.png)
	$(call picture,rac_top,$(TOP_DEF),doc/images/rac_top_routed.png)
	@echo "floorplan picture of $(TOP_DEF): doc/images/rac_top_floorplan.png"
	@QT_QPA_PLATFORM=offscreen DESIGN=rac_top DEF=$(TOP_DEF) IMAGE=$(BUILD)/pictures/rac_top_floorplan.png IMAGE_WIDTH=900 \
	  PICTURE_KIND=floorplan BANK_LEF=$(BANK_LEF) openroad -exit -no_init -no_splash flow/picture.tcl \
	  > $(BUILD)/pictures/rac_top_floorplan.log 2>&1 || { tail -20 $(BUILD)/pictures/rac_top_floorplan.log; exit 1; }
	@convert $(BUILD)/pictures/rac_top_floorplan.png -font DejaVu-Sans-Bold -fill white -stroke black -strokewidth 1 -pointsize 18 \
	  -gravity NorthWest $$(awk '{ printf "-annotate +%d+%d %s ", $$1 - 5 * length($$3), $$2 - 9, $$3 }' $(BUILD)/pictures/rac_top_floorplan.png.labels) \
	  -resize 480x -colors 32 doc/images/rac_top_floorplan.png

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(BANK_PLACED_DEF)
	$(CHECK_FLOORPLAN)

check-floorplan-top: $(TOP_PLACED_DEF)
	DESIGN=rac_top DEF=$(TOP_PLACED_DEF) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB_SS) $(PNR) flow/check_floorplan.tcl

# The check must fail on its bad input, with the failures that the case lists.
test-check-floorplan:
	@echo "floorplan check on tests/cases/floorplan_bad: $(BUILD)/floorplan_bad.log"
	@if DESIGN=rac_bank DEF=tests/cases/floorplan_bad/rac_bank.def PENDING=/dev/null $(PNR) flow/check_floorplan.tcl \
	  > $(BUILD)/floorplan_bad.log 2>&1; then echo "the floorplan check passed a bad bank"; exit 1; fi
	@grep -q 'FAILED: floorplan and scan check of rac_bank, 16 failures' $(BUILD)/floorplan_bad.log || \
	  { tail -5 $(BUILD)/floorplan_bad.log; echo "the floorplan check failed, but not with the 16 failures of the case"; exit 1; }
	@echo "failed as expected: 16 failures"

# The spare check must fail on the placed bank with one group taken out, and on
# the distance from the logic to the nearest group alone.
SPARES_BAD := $(BUILD)/spares_bad
test-check-spares: $(BANK_PLACED_DEF)
	@mkdir -p $(SPARES_BAD)
	@tclsh tests/cases/spares_group_removed/drop_group.tcl spare_02 $(BANK_PLACED_DEF) $(SPARES_BAD)/rac_bank.def
	@echo "floorplan check of the bank without spare_02: $(SPARES_BAD)/check.log"
	@if DESIGN=rac_bank DEF=$(SPARES_BAD)/rac_bank.def PENDING=/dev/null $(PNR) flow/check_floorplan.tcl \
	  > $(SPARES_BAD)/check.log 2>&1; then echo "the floorplan check passed a bank without spare_02"; exit 1; fi
	@grep -q '^FAIL  spare reach' $(SPARES_BAD)/check.log && grep -q 'rac_bank, 1 failures' $(SPARES_BAD)/check.log || \
	  { grep -E '^FAIL|FAILED' $(SPARES_BAD)/check.log; echo "the floorplan check failed, but not on the spare reach alone"; exit 1; }
	@echo "failed as expected: $$(grep '^FAIL  spare reach' $(SPARES_BAD)/check.log)"

# The same checks on the routed layouts, where utilization counts the tree and
# repair cells too.
check-floorplan-final:
	DESIGN=rac_bank DEF=$(BANK_DEF) $(PNR) flow/check_floorplan.tcl

check-floorplan-top-final:
	DESIGN=rac_top DEF=$(TOP_DEF) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB_SS) $(PNR) flow/check_floorplan.tcl

# ROUTER MARKERS
# The router counts every pin on the notch's edges as touching the notch, which it
# takes for an obstruction although nothing is drawn there. Each marker must be
# such a contact, and any other marker fails the check.
.PHONY: route-markers test-route-markers
route-markers: $(TOP_DEF)
	python3 scripts/route_markers.py $(TOP_STAGES)/reports/detail_route_drc.rpt $(TOP_DEF)

test-route-markers:
	@if python3 scripts/route_markers.py tests/cases/route_markers_bad/detail_route_drc.rpt tests/cases/route_markers_bad/rac_top.def \
	  > $(BUILD)/route_markers_bad.log 2>&1; then echo "the marker check passed a short"; exit 1; fi
	@grep -q 'others: 2' $(BUILD)/route_markers_bad.log || { cat $(BUILD)/route_markers_bad.log; exit 1; }
	@echo "failed as expected: 2 markers that are no notch contact"

# EQUIVALENCE
# The scan outputs are left out of both sides, and scan_en is held low, since the RTL
# has no chains.
EQUIV_BANK_NETLIST ?= $(BANK_PLACED_NETLIST)
BUILD_FOLDER = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing: link it to a build folder under /var/cache))

EQUIV_FOLDER ?= $(BUILD_FOLDER)/rac_bank/equiv

equiv-bank: $(EQUIV_BANK_NETLIST) $(BANK_NETLIST)
	$(call equivalence,rac_bank,$(BANK_FILES),$(EQUIV_BANK_NETLIST),$(BUILD)/rac_bank/synth/stages,$(EQUIV_FOLDER),'clk',scan_en: 0,scan_out)

# The routed bank is proved too, because sign-off's own comparison of the bank
# leaves the check bits (d_check) to random cycles.
equiv-bank-routed: $(BANK_FINAL)/rac_bank.v $(BANK_NETLIST)
	@$(MAKE) --no-print-directory equiv-bank EQUIV_BANK_NETLIST=$(BANK_FINAL)/rac_bank.v EQUIV_FOLDER=$(BUILD_FOLDER)/rac_bank/equiv_routed

test-equiv-bank: $(BANK_FINAL)/rac_bank.v $(BANK_NETLIST)
	@mkdir -p $(BUILD)/rac_bank/equiv_bad_input
	tclsh tests/cases/equiv_xor_flip/flip.tcl $(BANK_FINAL)/rac_bank.v $(BUILD)/rac_bank/equiv_bad_input/rac_bank.v
	@if $(MAKE) --no-print-directory equiv-bank EQUIV_BANK_NETLIST=$(BUILD)/rac_bank/equiv_bad_input/rac_bank.v \
	  EQUIV_FOLDER=$(BUILD_FOLDER)/rac_bank/equiv_bad; then echo "equivalence passed a bank with an XOR flipped"; exit 1; fi
	@$(call equivalence_differs,$(BUILD_FOLDER)/rac_bank/equiv_bad) || \
	  { echo "equivalence failed, but not on a difference"; exit 1; }
	@echo "failed as expected: the flipped bank differs from its RTL"

include tools/sim.mk

# SIMULATION CHECKS
# Scan shift through every chain and the four-state check after reset run on the
# routed netlists. CI gives the placed ones (SIM_NETLISTS_FROM=placed).
TOP_PLACED_NETLIST ?= $(TOP_STAGES)/rac_top.v
SIM_NETLISTS_FROM ?= routed
ifeq ($(SIM_NETLISTS_FROM),placed)
BANK_SIM_NETLIST ?= $(BANK_PLACED_NETLIST)
TOP_SIM_NETLIST ?= $(TOP_PLACED_NETLIST)
else
BANK_SIM_NETLIST ?= $(BANK_FINAL)/rac_bank.v
TOP_SIM_NETLIST ?= $(TOP_FINAL)/rac_top.v
endif
SIM_BUILD := $(BUILD)/sim
SIM_CELLS := $(SIM_BUILD)/cells.v
SRAM_MODELS := $(wildcard model/sram/*.sv)
SIM_FAULTS := $(SIM_BUILD)/bad_inputs

$(TOP_PLACED_NETLIST): $(TOP_PLACED_DEF)
	@echo "netlist of $(TOP_PLACED_DB): $@"
	@LAYOUT_DB=$(TOP_PLACED_DB) NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { tail -20 $(@D)/write_netlist.log; exit 1; }

$(BANK_FINAL)/rac_bank.v: $(BANK_DEF)
$(TOP_FINAL)/rac_top.v: $(TOP_DEF)

$(SIM_CELLS): scripts/sim_cells.tcl
	@mkdir -p $(@D)
	tclsh scripts/sim_cells.tcl $(PLATFORM)/verilog/stdcell $@

.PHONY: scan-shift scan-shift-bank scan-shift-top reset-x reset-x-rtl reset-x-top sim-bad-inputs
scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(SIM_CELLS) $(BANK_SIM_NETLIST)
	$(call scan_shift,rac_bank,flow/rac_bank/settings.tcl,$(BANK_SIM_NETLIST),$(SIM_BUILD)/scan_bank)

scan-shift-top: $(SIM_CELLS) $(TOP_SIM_NETLIST) $(BANK_SIM_NETLIST)
	$(call scan_shift,rac_top,flow/rac_top/settings.tcl,$(TOP_SIM_NETLIST) $(BANK_SIM_NETLIST),$(SIM_BUILD)/scan_top)

reset-x: reset-x-rtl reset-x-top

reset-x-rtl: $(SIM_CELLS)
	$(call reset_x,$(TOP_FILES),$(SIM_BUILD)/reset_rtl,rtl)

reset-x-top: $(SIM_CELLS) $(TOP_SIM_NETLIST) $(BANK_SIM_NETLIST)
	$(call reset_x,rtl/rac_pkg.sv $(TOP_SIM_NETLIST) $(BANK_SIM_NETLIST),$(SIM_BUILD)/reset_top,gates)

# BAD INPUTS
# Each check must fail on a netlist or RTL with one known fault (tests/cases).
# The assertions that stand for unreachable states each fire on a copy of the
# RTL that reaches the state, in the testbench run that the case names. The
# testbench's diagnostic accesses against traffic of their set fail on a copy of
# the RTL whose bank never holds the set.
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
ASSERTION_CASES := bank_reports_held bank_clears_past_three bank_epoch_stuck tlb_install_behind_lookups bank_diag_unheld
sim-bad-inputs: $(SIM_CELLS) $(BANK_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(SIM_FAULTS)
	tclsh tests/cases/scan_faults/inject.tcl cut $(BANK_SIM_NETLIST) $(SIM_FAULTS)/bank_cut.v
	$(call scan_shift,rac_bank,flow/rac_bank/settings.tcl,$(SIM_FAULTS)/bank_cut.v,$(SIM_FAULTS)/cut,FAIL: broken after;SCAN TRACE FAILED;SCAN SHIFT FAILED)
	tclsh tests/cases/scan_faults/inject.tcl enable $(BANK_SIM_NETLIST) $(SIM_FAULTS)/bank_enable.v
	$(call scan_shift,rac_bank,flow/rac_bank/settings.tcl,$(SIM_FAULTS)/bank_enable.v,$(SIM_FAULTS)/enable,SCAN TRACE PASSED;SCAN SHIFT FAILED)
	tclsh tests/cases/scan_faults/inject.tcl clock $(TOP_SIM_NETLIST) $(SIM_FAULTS)/top_clock.v
	$(call scan_shift,rac_top,flow/rac_top/settings.tcl,$(SIM_FAULTS)/top_clock.v $(BANK_SIM_NETLIST),$(SIM_FAULTS)/clock,not on clk alone;SCAN SHIFT FAILED)
	@rm -rf $(SIM_FAULTS)/unreset
	@mkdir -p $(SIM_FAULTS)/unreset
	@cp -r rtl $(SIM_FAULTS)/unreset/
	patch -s -p1 -d $(SIM_FAULTS)/unreset < tests/cases/reset_x_unreset_valid/rac_hop.patch
	$(call reset_x,$(patsubst rtl/%,$(SIM_FAULTS)/unreset/rtl/%,$(TOP_FILES)),$(SIM_FAULTS)/unreset/sim,rtl,miss_valid is x at cycle;RESET X FAILED)
	@for case in $(ASSERTION_CASES); do \
	  rm -rf $(SIM_FAULTS)/$${case%%:*} && mkdir -p $(SIM_FAULTS)/$${case%%:*} && cp -r rtl $(SIM_FAULTS)/$${case%%:*}/ && \
	  patch -s -p1 -d $(SIM_FAULTS)/$${case%%:*} < $$(ls tests/cases/$${case%%:*}/*.patch) || exit 1; \
	done
	$(call bench_run,$(patsubst rtl/%,$(SIM_FAULTS)/bank_reports_held/rtl/%,$(TOP_FILES)),+test=workload,$(SIM_FAULTS)/bank_reports_held/sim,u_reports.*overflow)
	$(call bench_run,$(patsubst rtl/%,$(SIM_FAULTS)/bank_clears_past_three/rtl/%,$(TOP_FILES)),+test=ecc,$(SIM_FAULTS)/bank_clears_past_three/sim,three_clears)
	$(call bench_run,$(patsubst rtl/%,$(SIM_FAULTS)/bank_epoch_stuck/rtl/%,$(TOP_FILES)),+test=inval,$(SIM_FAULTS)/bank_epoch_stuck/sim,epoch_in_step)
	$(call bench_run,$(patsubst rtl/%,$(SIM_FAULTS)/tlb_install_behind_lookups/rtl/%,$(TOP_FILES)),+test=random +seed=1,$(SIM_FAULTS)/tlb_install_behind_lookups/sim,a_install_write)
	$(call bench_run,$(patsubst rtl/%,$(SIM_FAULTS)/bank_diag_unheld/rtl/%,$(TOP_FILES)),+test=diag_traffic,$(SIM_FAULTS)/bank_diag_unheld/sim,returns data of no mapping;bank 2 set 21;bank 1 set 37;lookups met a data write with a double error)

# FLAT TIMING
# Both levels' netlists are linked flat, one session a mode and a corner, with the
# bank's SPEF read once for each copy. FLAT_STAGE=place times the placed netlists
# with the placement's estimate of the wires and ideal clocks.
FLAT_STAGE ?= final
FLAT_REPORTS := $(BUILD)/flat_timing/$(FLAT_STAGE)
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
ifeq ($(FLAT_STAGE),place)
FLAT_INPUTS := TOP_NETLIST=$(TOP_PLACED_NETLIST) BANK_NETLIST=$(BANK_PLACED_NETLIST) TOP_DB=$(TOP_PLACED_DB) BANK_DB=$(BANK_PLACED_DB)
FLAT_PREREQUISITES := $(TOP_PLACED_NETLIST) $(BANK_PLACED_NETLIST)
else
FLAT_INPUTS := TOP_NETLIST=$(TOP_FINAL)/rac_top.v BANK_NETLIST=$(BANK_FINAL)/rac_bank.v TOP_SPEF=$(TOP_SPEF) BANK_SPEF=$(BANK_SPEF)
FLAT_PREREQUISITES :=
endif

# $(call flat_command,CHECKS,MODE,CORNER,RUN,SETTINGS) runs the check and keeps its log.
define flat_command
mkdir -p $(FLAT_REPORTS); \
MODE=$(2) CORNER=$(3) CHECKS=$(1) LIBS='$(LIB_$(3)) $(MACRO_LIBS)' BANK_VIEW_LIB=$(BANK_LIB_$(3)) REPORTS=$(FLAT_REPORTS)/$(4) \
  $(FLAT_INPUTS) $(5) $(PNR) scripts/flat_timing.tcl > $(FLAT_REPORTS)/$(4).log 2>&1
endef
flat_summary = grep -E '^(FLAT TIMING|PORT SKEW|FAULT|failing|(setup|hold) .*worst slack)' $(FLAT_REPORTS)/$(1).log

.PHONY: flat-timing port-skew $(FLAT_RUNS:%=flat-timing-%) port-skew-SS port-skew-FF test-flat-timing test-port-skew
flat-timing: $(FLAT_RUNS:%=flat-timing-%)

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%: $(FLAT_PREREQUISITES)
	@echo "flat timing $*: $(FLAT_REPORTS)/timing_$*.log"
	@status=0; $(call flat_command,timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),timing_$*) || status=$$?; \
	  $(call flat_summary,timing_$*); exit $$status

# INPUT BUDGET OF THE BANKS
# The earliest data at each bank input group at FF, from that bank's mean clock,
# which the bank's minimum input delays must not exceed (doc/plan.rst, Hold).
.PHONY: bank-input-budget
bank-input-budget: $(FLAT_PREREQUISITES)
	@echo "bank input budget FF: $(FLAT_REPORTS)/budget_FF.log"
	@status=0; $(call flat_command,budget,func,FF,budget_FF) || status=$$?; \
	  grep -E '^(BANK INPUT BUDGET|input budget|FAULT)' $(FLAT_REPORTS)/budget_FF.log; exit $$status

# SKEW AT PORT REGISTERS
port-skew: port-skew-SS port-skew-FF

port-skew-SS port-skew-FF: port-skew-%: $(FLAT_PREREQUISITES)
	@echo "port skew $*: $(FLAT_REPORTS)/skew_$*.log, table in $(FLAT_REPORTS)/skew_$*/port_skew.rpt"
	@status=0; $(call flat_command,skew,func,$*,skew_$*) || status=$$?; \
	  $(call flat_summary,skew_$*); exit $$status

# BAD INPUTS
# Each check must fail on its case in tests/cases, and for the case's own reason.
test-flat-timing: $(FLAT_PREREQUISITES)
	@echo "flat timing on a 300 ps clock: $(FLAT_REPORTS)/bad_period.log"
	@if $(call flat_command,timing,func,SS,bad_period,SDC=tests/cases/flat_timing_short_period/rac_top.func.sdc); then \
	  echo "flat timing passed a 300 ps clock"; exit 1; fi
	@awk '/^setup func SS: worst slack/ { found = 1; if ($$6 > -300) exit 1 } END { exit !found }' $(FLAT_REPORTS)/bad_period.log || \
	  { echo "flat timing failed, but not by 300 ps of setup"; exit 1; }
	@$(call flat_summary,bad_period)

test-port-skew: $(FLAT_PREREQUISITES)
	@echo "port skew with 1.5 ns of latency on u_bank1: $(FLAT_REPORTS)/bad_latency.log"
	@if $(call flat_command,skew,func,SS,bad_latency,EXTRA_SDC=tests/cases/port_skew_bank_latency/rac_bank_latency.sdc); then \
	  echo "port skew passed 1.5 ns of latency on u_bank1"; exit 1; fi
	@awk '$$1 == "u_bank1" && $$2 == "fl_data" { found = 1; if ($$(NF-2) < 500 && $$(NF-2) > -500) exit 1 } END { exit !found }' \
	  $(FLAT_REPORTS)/bad_latency/port_skew.rpt || { echo "port skew failed, but not at u_bank1's port registers"; exit 1; }
	@grep -E '^(u_bank1 +fl_data|PORT SKEW)' $(FLAT_REPORTS)/bad_latency.log

# WAY CHOICE
# The worst path through the bank's tag macro read pins, at SS with sign-off's
# parasitics, for the comparison of the revisions. It needs the bank's sign-off run.
.PHONY: way-choice
way-choice:
	@LAYOUT_DB=$(BANK_ROUTED_DB) SPEF=$(SIGNOFF_OUT)/rac_bank$(SUFFIX)/parasitics/SS.spef \
	  LABEL=$(REVISION) REPORT=$(BUILD)/way_choice.rpt LIB_COPIES=$(BUILD)/rac_bank/libs $(PNR) scripts/way_choice.tcl \
	  > $(BUILD)/way_choice.log 2>&1 || { tail -20 $(BUILD)/way_choice.log; exit 1; }
	@grep '^WAY CHOICE' $(BUILD)/way_choice.log

# CLOCK TREE AND HOLD CELLS
# Each routed level read with its SPEF, one corner a session. The top's clock
# report adds each bank's own latency, from the bank's report at the same corner,
# to the arrival at the bank's clock pin. Hold cells are sorted at FF, where they
# are needed.
ROUTED_REPORTS := $(BUILD)/routed_reports

# $(call routed_report,SCRIPT,DESIGN,CORNER,NAME,SETTINGS) runs the script and keeps its log.
define routed_report
@mkdir -p $(ROUTED_REPORTS)
@DESIGN=$(2) CORNER=$(3) LAYOUT_DB=$(if $(filter rac_top,$(2)),$(TOP_ROUTED_DB),$(BANK_ROUTED_DB)) \
  SPEF=$(if $(filter rac_top,$(2)),$(TOP_SPEF),$(BANK_SPEF)) LIB_COPIES=$(BUILD)/$(2)/libs BANK_LIB=$(BANK_LIB_$(3)) \
  REPORT=$(ROUTED_REPORTS)/$(4).rpt $(5) $(PNR) $(1) > $(ROUTED_REPORTS)/$(4).log 2>&1 || \
  { grep -E '^(FAULT|CLOCK REPORT|HOLD CELLS)' $(ROUTED_REPORTS)/$(4).log || tail -20 $(ROUTED_REPORTS)/$(4).log; exit 1; }
endef

.PHONY: clock-report hold-cells test-hold-cells test-clock-report
clock-report:
	@echo "clock reports, $(REVISION) revision: $(ROUTED_REPORTS)/clock_*.rpt"
	$(call routed_report,scripts/clock_report.tcl,rac_bank,SS,clock_rac_bank_ss)
	$(call routed_report,scripts/clock_report.tcl,rac_bank,FF,clock_rac_bank_ff)
	$(call routed_report,scripts/clock_report.tcl,rac_top,SS,clock_rac_top_ss,BANK_CLOCK_REPORT=$(ROUTED_REPORTS)/clock_rac_bank_ss.rpt)
	$(call routed_report,scripts/clock_report.tcl,rac_top,FF,clock_rac_top_ff,BANK_CLOCK_REPORT=$(ROUTED_REPORTS)/clock_rac_bank_ff.rpt)
	@grep -h -E '^(CLOCK REPORT|BANK REGISTERS|clk|apb_clk|u_bank|tree|gates)' $(ROUTED_REPORTS)/clock_rac_*_??.rpt

# Release 1.1 aims at half of v1.0.2's delay cells at each level. Short of that,
# each level is held to its count of release 1.1 before the diagnostic repair.
ifeq ($(REVISION),final)
MOST_DELAY_CELLS_BANK := 1779
MOST_DELAY_CELLS_TOP := 4894
else
MOST_DELAY_CELLS_BANK := 1699
MOST_DELAY_CELLS_TOP := 4482
endif

hold-cells:
	@echo "hold cells, $(REVISION) revision: $(ROUTED_REPORTS)/hold_*.rpt"
	$(call routed_report,scripts/hold_cells.tcl,rac_bank,FF,hold_rac_bank_ff,MOST_DELAY_CELLS=$(MOST_DELAY_CELLS_BANK))
	$(call routed_report,scripts/hold_cells.tcl,rac_top,FF,hold_rac_top_ff,FILL_PORTS='fill_data*' MOST_DELAY_CELLS=$(MOST_DELAY_CELLS_TOP))
	@sed -n '/^HOLD CLASSES/,/^INPUT GROUPS/p' $(ROUTED_REPORTS)/hold_rac_bank_ff.rpt $(ROUTED_REPORTS)/hold_rac_top_ff.rpt | grep -v '^INPUT GROUPS'
	@grep -h -E '^(HOLD CELLS|DELAY CELL CEILING|FILL TREES|delay cells by name)' $(ROUTED_REPORTS)/hold_rac_*_ff.rpt

# The ceiling must fail on a level with more delay cells than it allows: here the
# routed bank against a ceiling of one cell fewer than make hold-cells counted.
test-hold-cells:
	@count=$$(sed -n 's/^HOLD CELLS rac_bank FF, mode func: \([0-9]*\) delay cells.*/\1/p' $(ROUTED_REPORTS)/hold_rac_bank_ff.rpt); \
	test -n "$$count" || { echo "no count of delay cells in $(ROUTED_REPORTS)/hold_rac_bank_ff.rpt: run make hold-cells first"; exit 1; }; \
	if DESIGN=rac_bank CORNER=FF LAYOUT_DB=$(BANK_ROUTED_DB) SPEF=$(BANK_SPEF) LIB_COPIES=$(BUILD)/rac_bank/libs \
	  MOST_DELAY_CELLS=$$((count - 1)) REPORT=$(ROUTED_REPORTS)/hold_ceiling_bad.rpt $(PNR) scripts/hold_cells.tcl \
	  > $(ROUTED_REPORTS)/hold_ceiling_bad.log 2>&1; then echo "the ceiling passed $$count delay cells against $$((count - 1))"; exit 1; fi; \
	grep -q "^FAULT: $$count delay cells in rac_bank, more than the $$((count - 1)) allowed" $(ROUTED_REPORTS)/hold_ceiling_bad.log || \
	  { tail -5 $(ROUTED_REPORTS)/hold_ceiling_bad.log; echo "the check failed, but not on the ceiling"; exit 1; }
	@echo "failed as expected: $$(grep '^FAULT' $(ROUTED_REPORTS)/hold_ceiling_bad.log)"

# The clock report must fail on a SPEF that holds one net of the bank
# (tests/cases/clock_report_short_spef), and for that reason.
test-clock-report:
	@mkdir -p $(ROUTED_REPORTS)
	@if DESIGN=rac_bank CORNER=SS LAYOUT_DB=$(BANK_ROUTED_DB) SPEF=tests/cases/clock_report_short_spef/rac_bank.spef \
	  LIB_COPIES=$(BUILD)/rac_bank/libs REPORT=$(ROUTED_REPORTS)/short_spef.rpt $(PNR) scripts/clock_report.tcl \
	  > $(ROUTED_REPORTS)/short_spef.log 2>&1; then echo "the clock report passed a SPEF of one net"; exit 1; fi
	@grep -q '^FAULT: .* loaded nets have no parasitics in tests/cases/clock_report_short_spef/rac_bank.spef' $(ROUTED_REPORTS)/short_spef.log && \
	  grep -q '^CLOCK REPORT rac_bank SS: FAIL' $(ROUTED_REPORTS)/short_spef.log || \
	  { tail -5 $(ROUTED_REPORTS)/short_spef.log; echo "the clock report failed, but not on the nets that the SPEF lacks"; exit 1; }
	@echo "failed as expected: $$(grep '^FAULT' $(ROUTED_REPORTS)/short_spef.log | cut -c1-100)"

# SUPPLY FEED
# The IR-drop analysis of the top is fed at its M7 straps under the bumps, and that
# of the bank where the top's M6 straps cross its M5 straps over u_bank0. Both
# lists are generated from the routed layouts and committed with the configurations.
POWER_FEEDS := signoff/rac_top.power.toml signoff/rac_bank.power.toml

# The final revision has the base revision's grid and outline, and its
# configurations read the same lists: its layouts must give the same feeds.
ifeq ($(REVISION),final)
power-feeds: $(TOP_DEF) $(BANK_DEF)
	@mkdir -p $(BUILD)/power_feeds
	python3 scripts/power_sources.py top $(TOP_DEF) $(BUILD)/power_feeds/rac_top.power.toml
	python3 scripts/power_sources.py bank $(BANK_DEF) $(BUILD)/power_feeds/rac_bank.power.toml $(TOP_DEF) u_bank0
	@for file in $(POWER_FEEDS); do cmp $$file $(BUILD)/power_feeds/$$(basename $$file) || \
	  { echo "the final revision's layouts give other feeds than $$file"; exit 1; }; done
	@echo "the final revision's feeds equal $(POWER_FEEDS)"
else
power-feeds: $(TOP_DEF) $(BANK_DEF)
	python3 scripts/power_sources.py top $(TOP_DEF) signoff/rac_top.power.toml
	python3 scripts/power_sources.py bank $(BANK_DEF) signoff/rac_bank.power.toml $(TOP_DEF) u_bank0
endif

# CHECKS
TEST_CHECKS := lock,design,bench,mutants,coverage
EARLY_BANK_LAYOUT ?= $(BANK_PLACED_DEF)
SLVT_LIMIT_PCT := 32

test:
	signoff run signoff/rac_top.toml --only $(TEST_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/rac_top.test

early: early-bank early-top

early-bank: $(EARLY_BANK_LAYOUT)
	signoff run $(BANK_CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/rac_bank$(SUFFIX).early

early-top: $(TOP_PLACED_DEF)
	signoff run $(TOP_CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/rac_top$(SUFFIX).early

cell-report: $(BANK_NETLIST) $(TOP_NETLIST)
	tclsh scripts/cell_report.tcl $(BANK_NETLIST) $(SLVT_LIMIT_PCT)
	tclsh scripts/cell_report.tcl $(TOP_NETLIST) $(SLVT_LIMIT_PCT)

# The routed netlists, with the area of their cells and macros from the LEF sizes.
.PHONY: cell-report-routed
cell-report-routed:
	tclsh scripts/cell_report.tcl $(BANK_FINAL)/rac_bank.v $(SLVT_LIMIT_PCT) -lef $(CELL_LEFS) $(MACRO_LEFS)
	tclsh scripts/cell_report.tcl $(TOP_FINAL)/rac_top.v $(SLVT_LIMIT_PCT) -lef $(CELL_LEFS) $(MACRO_LEFS) $(BANK_LEF)

model:
	$(MAKE) -C model

# SIGN-OFF
# Each revision is laid out to GDS, bank first so that the top reads the routed
# bank's views, and the two revisions run side by side. The final revision's
# configurations start from the base revision's layouts, so the judging begins
# once both are laid out. The bank's sign-off runs before the top's, whose level
# check reads the bank's verdict. Then our own checks run on the routed layouts.
# A failing step does not stop the later ones, and the target fails if any did.
OWN_CHECKS := check-floorplan-final check-floorplan-top-final flat-timing port-skew route-markers scan-shift reset-x way-choice \
  equiv-bank-routed hold-cells
ifeq ($(REVISION),final)
OWN_CHECKS += power-feeds final-bad-inputs final-bench-pairs test-final-bench-pairs
else
OWN_CHECKS += test-hold-cells test-check-floorplan test-check-spares test-flat-timing test-port-skew test-route-markers sim-bad-inputs test-equiv-bank
endif
RELEASE ?=
SIGNOFF_OPTIONS := -j $(THREADS) $(if $(RELEASE),--release)

.PHONY: layouts judge layouts-both judge-both
layouts:
	$(MAKE) route-bank
	$(MAKE) route-top
	$(if $(filter base,$(REVISION)),$(MAKE) power-feeds)

judge:
	@failed=0; \
	exec 9> $(SIGNOFF_LOCK); flock -n 9 || { echo "another sign-off run is reading $(BUILD)"; exit 1; }; \
	signoff run $(BANK_CONFIG) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/rac_bank$(SUFFIX) || failed=1; \
	signoff run $(TOP_CONFIG) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/rac_top$(SUFFIX) || failed=1; \
	flock -u 9; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; failed=1; }; done; \
	tclsh scripts/cell_report.tcl $(BANK_FINAL)/rac_bank.v $(SLVT_LIMIT_PCT) || failed=1; \
	tclsh scripts/cell_report.tcl $(TOP_FINAL)/rac_top.v $(SLVT_LIMIT_PCT) || failed=1; \
	exit $$failed

# $(call both_revisions,TARGET) runs TARGET for both revisions side by side, each
# into a log of its own, and fails if either does.
define both_revisions
	@mkdir -p $(ROOT_BUILD)/logs
	@echo "$(1), both revisions: $(ROOT_BUILD)/logs/$(1)_base.log, $(ROOT_BUILD)/logs/$(1)_final.log"
	@status=0; \
	$(MAKE) --no-print-directory REVISION=base $(1) > $(ROOT_BUILD)/logs/$(1)_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory REVISION=final $(1) > $(ROOT_BUILD)/logs/$(1)_final.log 2>&1 & final=$$!; \
	wait $$base || { echo "FAILED: $(1) of the base revision"; status=1; }; \
	wait $$final || { echo "FAILED: $(1) of the final revision"; status=1; }; \
	grep -h -E '^(SIGNOFF|FAILED|failed as expected)' $(ROOT_BUILD)/logs/$(1)_base.log $(ROOT_BUILD)/logs/$(1)_final.log || true; \
	exit $$status
endef

layouts-both:
	$(call both_revisions,layouts)

judge-both:
	$(call both_revisions,judge)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts-both || status=1; \
	$(MAKE) --no-print-directory judge-both || status=1; \
	exit $$status

# HAND-OFF
# Each level of each revision gets its GDS, abstract, netlist, a timing view at
# every corner, the SPEF and the SDC of every mode, written from the routed
# database, in build/handoff/REVISION/LEVEL. The bank's abstract and timing views
# are the ones that the top was laid out against. The kit has one set of
# extraction rules, so every corner's SPEF is the same extraction.
HANDOFF_OUT := $(ROOT_BUILD)/handoff/$(REVISION)

# $(call handoff_session,DESIGN,DATABASE,SPEF,CORNER,MODE,SETTINGS)
define handoff_session
	@DESIGN=$(1) LAYOUT_DB=$(2) SPEF=$(3) CORNER=$(4) MODE=$(5) OUT=$(HANDOFF_OUT)/$(1) LIB_COPIES=$(BUILD)/$(1)/libs \
	  BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB_$(4)) $(6) $(PNR) flow/handoff.tcl \
	  > $(HANDOFF_OUT)/$(1)/logs/$(4)_$(5).log 2>&1 || { tail -20 $(HANDOFF_OUT)/$(1)/logs/$(4)_$(5).log; exit 1; }
endef

# $(call handoff_views,DESIGN,DATABASE,SPEF,GDS,NETLIST,VIEWS) writes the views
# unless VIEWS lists them.
define handoff_views
	@echo "hand-off views of $(1), $(REVISION) revision: $(HANDOFF_OUT)/$(1)"
	@rm -rf $(HANDOFF_OUT)/$(1)
	@mkdir -p $(HANDOFF_OUT)/$(1)/logs
	$(if $(6),,$(call handoff_session,$(1),$(2),$(3),SS,func,WRITE_LIBERTY=1 WRITE_SDC=1 WRITE_LEF=1))
	$(if $(6),,$(call handoff_session,$(1),$(2),$(3),TT,func,WRITE_LIBERTY=1))
	$(if $(6),,$(call handoff_session,$(1),$(2),$(3),FF,func,WRITE_LIBERTY=1))
	$(if $(6),$(call handoff_session,$(1),$(2),$(3),SS,func,WRITE_SDC=1))
	$(call handoff_session,$(1),$(2),$(3),SS,shift,WRITE_SDC=1)
	@cp $(4) $(5) $(6) $(HANDOFF_OUT)/$(1)/
	@for corner in ss tt ff; do cp $(3) $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef; done
	@for file in $(1).gds $(1).lef $(1).v $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc; do \
	  test -s $(HANDOFF_OUT)/$(1)/$$file || { echo "the hand-off of $(1) has no $$file"; exit 1; }; done
	@{ echo "$(1), $(REVISION) revision, from $(2)"; cd $(HANDOFF_OUT)/$(1) && sha256sum *.gds *.lef *.v *.lib *.spef *.sdc; } \
	  > $(HANDOFF_OUT)/$(1)/MANIFEST
	@python3 scripts/handoff_check.py $(1) $(HANDOFF_OUT)/$(1) > $(HANDOFF_OUT)/$(1)/logs/check.log 2>&1 || \
	  { cat $(HANDOFF_OUT)/$(1)/logs/check.log; exit 1; }
	@tail -1 $(HANDOFF_OUT)/$(1)/logs/check.log
endef

.PHONY: handoff handoff-revision test-check-handoff
handoff-revision: $(BANK_GDS) $(TOP_GDS) $(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF)
	$(call handoff_views,rac_bank,$(BANK_ROUTED_DB),$(BANK_SPEF),$(BANK_GDS),$(BANK_FINAL)/rac_bank.v,$(BANK_LEF) $(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF))
	$(call handoff_views,rac_top,$(TOP_ROUTED_DB),$(TOP_SPEF),$(TOP_GDS),$(TOP_FINAL)/rac_top.v)
	$(if $(filter base,$(REVISION)),@$(MAKE) --no-print-directory test-check-handoff)

# The check reads the views back against the netlist, and must fail on a LEF that
# has lost one pin (tests/cases/handoff_pin_dropped).
HANDOFF_BAD := $(BUILD)/handoff_bad
test-check-handoff:
	@python3 tests/cases/handoff_pin_dropped/drop_pin.py rac_bank $(HANDOFF_OUT)/rac_bank $(HANDOFF_BAD)/rac_bank
	@if python3 scripts/handoff_check.py rac_bank $(HANDOFF_BAD)/rac_bank > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "the hand-off check passed a LEF without a pin"; exit 1; fi
	@grep -q '^FAULT LEF: port .* is missing' $(HANDOFF_BAD)/check.log && grep -q 'FAILED, 1 faults' $(HANDOFF_BAD)/check.log || \
	  { cat $(HANDOFF_BAD)/check.log; echo "the hand-off check failed, but not on the missing pin alone"; exit 1; }
	@echo "failed as expected: $$(grep '^FAULT' $(HANDOFF_BAD)/check.log)"
	@rm -rf $(HANDOFF_BAD)/rac_bank

handoff:
	$(call both_revisions,handoff-revision)

include eco/final.mk

FORCE:

print-%:
	@echo $($*)
