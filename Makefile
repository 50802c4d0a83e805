# ==========================================================================
# Makefile : Dongola-ROI implementation flow and checks
# ==========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT   ?= build
LIB_DIR      ?= build/lib
THREADS      ?= 8

export TMPDIR := /tmp
comma := ,

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all quarter quarter-placed top pictures ci ci-checks signoff signoff-roi_quarter signoff-dongola_roi signoff-design early-roi_quarter early-dongola_roi early-dongola_roi-placed \
	check-floorplan-fails check-floorplan-top-fails check-scan-top-fails check-flow-fails check-bumps check-bumps-fails clean FORCE

all: quarter top

# ==========================================================================
# levels
# ==========================================================================

QUARTER := $(BUILD_ROOT)/roi_quarter
TOP     := $(BUILD_ROOT)/dongola_roi

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

RTL.roi_quarter ?= $(call rtl_files,roi_quarter)
RTL.dongola_roi ?= $(call rtl_files,dongola_roi)

FAKERAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
FAKERAM_LIB := $(LIB_DIR)/fakeram_256x128.lib

# per-level settings
BLACKBOX.roi_quarter    :=
BLACKBOX.dongola_roi    := roi_quarter
MACRO_LEFS.roi_quarter  := $(FAKERAM_LEF)
MACRO_LEFS.dongola_roi  := $(FAKERAM_LEF) $(QUARTER)/roi_quarter.lef
MACRO_LIBS.roi_quarter  := slow {$(FAKERAM_LIB)} typical {$(FAKERAM_LIB)} fast {$(FAKERAM_LIB)}
MACRO_LIBS.dongola_roi  := slow {$(FAKERAM_LIB) $(QUARTER)/roi_quarter_slow.lib} \
	typical {$(FAKERAM_LIB) $(QUARTER)/roi_quarter_typical.lib} fast {$(FAKERAM_LIB) $(QUARTER)/roi_quarter_fast.lib}
MACRO_LIB_FILES.dongola_roi := $(QUARTER)/roi_quarter_slow.lib $(QUARTER)/roi_quarter_typical.lib $(QUARTER)/roi_quarter_fast.lib

# The top keeps every register of its RTL through synthesis, for the proof
# of its final netlist against the RTL.
KEEP_REGISTERS.roi_quarter := 0
KEEP_REGISTERS.dongola_roi := 1

# Wrappers dissolve into their parent module during synthesis.
FLATTEN := sram_256x128 clock_gate sync_2ff reset_sync haul_pipe

# Vt flavours: LVT flops and clock buffers, LVT and RVT logic. SLVT stays out.
# The top's ECO gives some clock gates the LVT flavour and some clock
# buffers of early branches the RVT one.
FLOP_VT   := LVT
SYNTH_VT  := LVT RVT
FLOW_VT   := LVT RVT
PERIOD_PS := 1000

# Each level's OpenROAD sessions run at a thread count of its own, whatever
# THREADS says: global placement and detailed routing lay out a level
# differently at another count, so the layout that was signed off is
# rebuilt only at these counts. THREADS sets how many sign-off and report
# jobs run side by side. The count is part of every stage's settings, so a
# change of it reruns the level's stages.
FLOW_THREADS.roi_quarter := 4
FLOW_THREADS.dongola_roi := 12
stage_settings = $(FLOW_VT) threads $(FLOW_THREADS.$(1))

tool_env = DESIGN=$(1) BUILD=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) \
	THREADS=$(FLOW_THREADS.$(1)) FLOW_VT="$(FLOW_VT)" SDC=flow/constraints/$(1)_func.sdc \
	MACRO_LEFS="$(MACRO_LEFS.$(1))" MACRO_LIBS="$(MACRO_LIBS.$(1))"

# A stamp holds the hash of a stage's inputs and settings. It is rewritten
# only when that hash changes, so a stage reruns when the content of its
# inputs changes, never for their dates alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# One OpenROAD stage, with its log beside its checkpoint.
define openroad_stage
	@echo "$(1) $(2)"
	@$(call tool_env,$(1)) $(3) openroad -exit -no_init -no_splash flow/$(2).tcl > $(BUILD_ROOT)/$(1)/$(2).log 2>&1 \
		|| { tail -30 $(BUILD_ROOT)/$(1)/$(2).log; exit 1; }
endef

# ==========================================================================
# libraries
# ==========================================================================

# The tools read plain copies of the kit's compressed Liberty files.
# The SIMPLE FF library of 2025 is left out for the 2021 one that matches
# the other corners.
KIT_LIBS := $(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib*))

$(LIB_DIR)/libs.done: $(KIT_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
	@mkdir -p $(LIB_DIR)
	@for lib in $(KIT_LIBS); do \
		case $$lib in \
			*.gz) gzip -dc $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; \
			*)    cp $$lib $(LIB_DIR)/ ;; \
		esac; \
	done
	@cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LIB_DIR)/
	@touch $@

# ==========================================================================
# stages
# ==========================================================================

$(BUILD_ROOT)/%/synth.sha256: FORCE
	$(call stamp,$(RTL.$*) flow/synth.tcl,$(RTL.$*) $(SYNTH_VT) $(FLOP_VT) $(PERIOD_PS) $(FLATTEN) $(BLACKBOX.$*)$(if $(filter 1,$(KEEP_REGISTERS.$*)), keep registers))

# The kit's libraries are installed files, so their copies are made once.
$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.sha256 | $(LIB_DIR)/libs.done
	@echo "$* synth"
	@$(call tool_env,$*) RTL="$(RTL.$*)" SYNTH_VT="$(SYNTH_VT)" FLOP_VT=$(FLOP_VT) \
		FLOP_VT_TAG=$(patsubst %VT,%,$(FLOP_VT)) PERIOD_PS=$(PERIOD_PS) FLATTEN="$(FLATTEN)" \
		BLACKBOX="$(BLACKBOX.$*)" KEEP_REGISTERS=$(KEEP_REGISTERS.$*) MACRO_LIBS="$(FAKERAM_LIB)" \
		yosys -c flow/synth.tcl > $(BUILD_ROOT)/$*/synth.log 2>&1 \
		|| { tail -30 $(BUILD_ROOT)/$*/synth.log; exit 1; }

# Every OpenROAD stage reads these.
STAGE_INPUTS = flow/platform.tcl flow/$*/settings.tcl flow/constraints/$*_func.sdc

FLOORPLAN_INPUTS = $(STAGE_INPUTS) flow/floorplan.tcl flow/$*/floorplan.tcl

$(BUILD_ROOT)/%/floorplan.sha256: $(BUILD_ROOT)/%/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS) $(MACRO_LEFS.$*) $(MACRO_LIB_FILES.$*),$(call stage_settings,$*))

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/floorplan.sha256
	$(call openroad_stage,$*,floorplan)

$(BUILD_ROOT)/%/scan_swap.sha256: $(BUILD_ROOT)/%/floorplan.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/scan_swap.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/scan_swap.odb: $(BUILD_ROOT)/%/scan_swap.sha256
	$(call openroad_stage,$*,scan_swap)

$(BUILD_ROOT)/%/tapcell.sha256: $(BUILD_ROOT)/%/scan_swap.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/tapcell.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/tapcell.odb: $(BUILD_ROOT)/%/tapcell.sha256
	$(call openroad_stage,$*,tapcell)

$(BUILD_ROOT)/%/pdn.sha256: $(BUILD_ROOT)/%/tapcell.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/pdn.tcl flow/$*/pdn.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/pdn.odb: $(BUILD_ROOT)/%/pdn.sha256
	$(call openroad_stage,$*,pdn)

$(BUILD_ROOT)/%/place.sha256: $(BUILD_ROOT)/%/pdn.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/place.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/place.odb: $(BUILD_ROOT)/%/place.sha256
	$(call openroad_stage,$*,place)

$(BUILD_ROOT)/%/scan_stitch.sha256: $(BUILD_ROOT)/%/place.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/scan_stitch.tcl flow/scan_reset.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/scan_stitch.odb: $(BUILD_ROOT)/%/scan_stitch.sha256
	$(call openroad_stage,$*,scan_stitch)

$(BUILD_ROOT)/%/detail_place.sha256: $(BUILD_ROOT)/%/scan_stitch.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/detail_place.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/detail_place.odb: $(BUILD_ROOT)/%/detail_place.sha256
	$(call openroad_stage,$*,detail_place)

# Stages on the built tree, each from the checkpoint before it, with the
# settings and repairs of their own.
# The designed trunk (flow/trunk.tcl) is built at the top only, where the
# tree settings name a trunk clock.
TRUNK_INPUTS.roi_quarter :=
TRUNK_INPUTS.dongola_roi := flow/trunk.tcl
TREE_INPUTS = $(STAGE_INPUTS) flow/tree.tcl $(TRUNK_INPUTS.$*) flow/$*/tree_settings.tcl

define tree_stage
$$(BUILD_ROOT)/%/$(1).sha256: $$(BUILD_ROOT)/%/$(2).odb FORCE
	$$(call stamp,$$< $$(TREE_INPUTS) flow/$(1).tcl,$$(call stage_settings,$$*))

$$(BUILD_ROOT)/%/$(1).odb: $$(BUILD_ROOT)/%/$(1).sha256
	$$(call openroad_stage,$$*,$(1))
endef

$(eval $(call tree_stage,cts,detail_place))
$(eval $(call tree_stage,cts_repair,cts))
# The shift hold repair reads the shift constraints.
$(BUILD_ROOT)/%/shift_hold.sha256: $(BUILD_ROOT)/%/cts_repair.odb FORCE
	$(call stamp,$< $(TREE_INPUTS) flow/shift_hold.tcl flow/constraints/$*_shift.sdc,$(call stage_settings,$*))

$(BUILD_ROOT)/%/shift_hold.odb: $(BUILD_ROOT)/%/shift_hold.sha256
	$(call openroad_stage,$*,shift_hold,SDC=flow/constraints/$*_shift.sdc)

# At the top, a second session gives the trunk's legs the guides of their
# designed row once the level is routed globally
# (flow/dongola_roi/trunk_guides.tcl).
ROUTE_GUIDES.roi_quarter :=
ROUTE_GUIDES.dongola_roi := flow/dongola_roi/trunk_guides.tcl

$(BUILD_ROOT)/%/global_route.sha256: $(BUILD_ROOT)/%/shift_hold.odb FORCE
	$(call stamp,$< $(TREE_INPUTS) flow/global_route.tcl $(ROUTE_GUIDES.$*),$(call stage_settings,$*))

$(BUILD_ROOT)/%/global_route.odb: $(BUILD_ROOT)/%/global_route.sha256
	$(call openroad_stage,$*,global_route)
	$(if $(ROUTE_GUIDES.$*),@echo "$* trunk guides"; $(call tool_env,$*) openroad -exit -no_init -no_splash $(ROUTE_GUIDES.$*) \
		> $(BUILD_ROOT)/$*/trunk_guides.log 2>&1 || { tail -30 $(BUILD_ROOT)/$*/trunk_guides.log; exit 1; })
$(eval $(call tree_stage,detail_route,global_route))
# The ECO stage repairs the routed level on its extracted wires and routes
# every signal net again, which takes about as long as the first detailed
# route. Each level extracts and picks the clock drivers to resize in a
# session of its own and changes them in another; the top then repairs the
# shift mode's hold in a third, and then the functional mode
# (runs/top_eighth_pass.rst, runs/top_ninth_pass.rst); its repair session
# checks the touched nets' slew on their global routes before the
# detailed routing (flow/dongola_roi/eco_route_electrical.tcl); after the
# routing and the flavour swaps, its last session slows early clock
# branches by flavour alone (runs/top_fourteenth_pass.rst). With ECO_REPAIR.LEVEL = 0 the level keeps its
# routed database as it is, and its misses stand.
ECO_REPAIR.roi_quarter ?= 1
ECO_REPAIR.dongola_roi ?= 1
ECO_SCRIPTS.roi_quarter := flow/roi_quarter/eco_extract.tcl flow/roi_quarter/eco_clock.tcl flow/eco.tcl
ECO_SCRIPTS.dongola_roi := flow/dongola_roi/eco_extract.tcl flow/dongola_roi/eco_clock.tcl flow/dongola_roi/eco_shift.tcl \
	flow/dongola_roi/eco.tcl flow/dongola_roi/eco_touchup_extract.tcl flow/dongola_roi/eco_flavour_shift.tcl \
	flow/dongola_roi/eco_flavour.tcl flow/dongola_roi/eco_skew.tcl
# The scripts of each level's ECO sessions and the files that they source.
# The shift-mode sessions also read the shift constraints.
ECO_INPUTS.roi_quarter := $(ECO_SCRIPTS.roi_quarter) flow/dongola_roi/eco_clock.tcl
ECO_INPUTS.dongola_roi := $(ECO_SCRIPTS.dongola_roi) flow/dongola_roi/eco_clock_choice.tcl flow/dongola_roi/eco_margins.tcl \
	flow/dongola_roi/eco_route_electrical.tcl \
	flow/constraints/dongola_roi_shift.sdc

eco_off = $(filter 0,$(ECO_REPAIR.$(1)))

$(BUILD_ROOT)/%/eco.sha256: $(BUILD_ROOT)/%/detail_route.odb FORCE
	$(call stamp,$< $(TREE_INPUTS) $(ECO_INPUTS.$*),$(call stage_settings,$*)$(if $(call eco_off,$*), eco off))

define eco_stage
	@echo "$(1) eco"
	@for script in $(ECO_SCRIPTS.$(1)); do \
		log=$(BUILD_ROOT)/$(1)/$$(basename $$script .tcl).log; \
		$(call tool_env,$(1)) openroad -exit -no_init -no_splash $$script > $$log 2>&1 \
			|| { tail -30 $$log; exit 1; }; \
	done
endef

$(BUILD_ROOT)/%/eco.odb: $(BUILD_ROOT)/%/eco.sha256
	$(if $(call eco_off,$*),@echo "$* eco off"; cp $(BUILD_ROOT)/$*/detail_route.odb $@,$(call eco_stage,$*))

# The last stage writes the final database, netlist and parasitics.
$(BUILD_ROOT)/%/finish.sha256: $(BUILD_ROOT)/%/eco.odb FORCE
	$(call stamp,$< $(TREE_INPUTS) flow/finish.tcl,$(call stage_settings,$*))

$(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/finish.sha256
	$(call openroad_stage,$*,finish)

# ==========================================================================
# GDS
# ==========================================================================

PYTHON_EXE ?= python3
KIT_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The cells' layouts come from the kit's GDS, the hardened quarter's from
# its own stream. The banks are abstracts without a layout.
GDS_IN.roi_quarter := $(KIT_GDS)
GDS_IN.dongola_roi := $(KIT_GDS) $(QUARTER)/final.gds

# The technology file finds its LEFs relative to the folder of the DEF.
$(BUILD_ROOT)/%/klayout.lyt: $(BUILD_ROOT)/%/final.odb
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT_LEFS) $(MACRO_LEFS.$*) --reference-dir $(BUILD_ROOT)/$* \
		> $(BUILD_ROOT)/$*/klayout_tech.log 2>&1 || { cat $(BUILD_ROOT)/$*/klayout_tech.log; exit 1; }

$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.odb $(BUILD_ROOT)/%/klayout.lyt
	@echo "$* gds"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD_ROOT)/$*/final.def \
		-rd in_files="$(GDS_IN.$*)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(BUILD_ROOT)/$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD_ROOT)/$*/gds.log 2>&1 \
		|| { tail -30 $(BUILD_ROOT)/$*/gds.log; rm -f $@; exit 1; }
	@! grep -i "warning.*via\|error" $(BUILD_ROOT)/$*/gds.log || { rm -f $@; echo "$* gds: errors or lost vias"; exit 1; }

$(TOP)/final.gds: $(QUARTER)/final.gds

# ==========================================================================
# views of a placed level, for the level above
# ==========================================================================

# Views of the routed level, with its tree and extracted parasitics. The
# continuous-integration run takes them from the placed level instead.
VIEW_SOURCE ?= final

$(BUILD_ROOT)/%/abstract.sha256: $(BUILD_ROOT)/%/$(VIEW_SOURCE).odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/abstract.tcl,$(call stage_settings,$*) $(VIEW_SOURCE))

$(BUILD_ROOT)/roi_quarter/roi_quarter.lef: $(BUILD_ROOT)/roi_quarter/abstract.sha256
	@echo "roi_quarter abstract"
	@$(call tool_env,roi_quarter) VIEW=lef VIEW_SOURCE=$(VIEW_SOURCE) openroad -exit -no_init -no_splash flow/abstract.tcl \
		> $(QUARTER)/abstract_lef.log 2>&1 || { tail -30 $(QUARTER)/abstract_lef.log; exit 1; }

$(BUILD_ROOT)/roi_quarter/roi_quarter_%.lib: $(BUILD_ROOT)/roi_quarter/abstract.sha256
	@echo "roi_quarter $* view"
	@$(call tool_env,roi_quarter) VIEW=$* VIEW_SOURCE=$(VIEW_SOURCE) openroad -exit -no_init -no_splash flow/abstract.tcl \
		> $(QUARTER)/abstract_$*.log 2>&1 || { tail -30 $(QUARTER)/abstract_$*.log; exit 1; }

QUARTER_VIEWS := $(QUARTER)/roi_quarter.lef $(QUARTER)/roi_quarter_slow.lib \
	$(QUARTER)/roi_quarter_typical.lib $(QUARTER)/roi_quarter_fast.lib

# The top's floorplan takes the quarter's views.
$(TOP)/floorplan.sha256: $(QUARTER_VIEWS)

quarter: $(QUARTER)/final.gds $(QUARTER_VIEWS)
quarter-placed: $(QUARTER)/detail_place.odb $(QUARTER_VIEWS)
top: $(TOP)/final.gds

FORCE:

# Pictures of the placed levels for the run records.
PICTURE_SIZE.roi_quarter := 760 600
PICTURE_SIZE.dongola_roi := 1700 380
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

runs/%_placed.png: $(BUILD_ROOT)/%/detail_place.odb
	@DEF=$(BUILD_ROOT)/$*/detail_place.def LEFS="$(KIT_LEFS) $(MACRO_LEFS.$*)" PICTURE=$@ \
		WIDTH=$(word 1,$(PICTURE_SIZE.$*)) HEIGHT=$(word 2,$(PICTURE_SIZE.$*)) \
		klayout -zz -r flow/picture.py > $(BUILD_ROOT)/$*/picture.log 2>&1 \
		|| { tail $(BUILD_ROOT)/$*/picture.log; exit 1; }

# The routed pictures show the partitions' outlines, the macros and the
# clock nets (the trunk layers bright, the branch layers softer) over the
# signal wires on M4 and above in grey. They read the routed level's DEF
# and technology file where they lie, $(QUARTER) and $(TOP), and start no
# stage, so that they can be drawn from a build that must not be written.
# The small picture is the top without its signal wires, for the README.
PICTURE_BLOCKS := BLOCKS=roi_quarter MACROS=fakeram_256x128
PICTURE_CLOCK.roi_quarter := TRUNK_LAYERS="M5 M6" BRANCH_LAYERS=M4
PICTURE_CLOCK.dongola_roi := TRUNK_LAYERS="M6 M7" BRANCH_LAYERS="M4 M5" BLOCK_DEFS=roi_quarter=$(QUARTER)/final.def
PICTURE_LOGS := build/pictures

define routed_picture
	@test -s $(SOURCE.$(1))/final.def -a -s $(SOURCE.$(1))/klayout.lyt \
		|| { echo "$(1): no routed DEF or technology file in $(SOURCE.$(1))"; exit 1; }
	@mkdir -p $(PICTURE_LOGS)
	@ROUTED=1 TECH=$(SOURCE.$(1))/klayout.lyt LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		DEF=$(SOURCE.$(1))/final.def LEFS="$(KIT_LEFS) $(MACRO_LEFS.$(1))" PICTURE=$@ \
		$(PICTURE_BLOCKS) $(PICTURE_CLOCK.$(1)) WIDTH=$(2) HEIGHT=$(3) $(4) \
		klayout -zz -r flow/picture.py > $(PICTURE_LOGS)/$(notdir $@).log 2>&1 \
		|| { tail $(PICTURE_LOGS)/$(notdir $@).log; exit 1; }
endef

runs/%_routed.png: FORCE
	$(call routed_picture,$*,$(word 1,$(PICTURE_SIZE.$*)),$(word 2,$(PICTURE_SIZE.$*)))

runs/dongola_roi_small.png: FORCE
	$(call routed_picture,dongola_roi,800,199,SHOWN= WIRE_PIXELS=1 BRANCH_LAYERS=M5)

pictures: runs/roi_quarter_placed.png runs/dongola_roi_placed.png runs/roi_quarter_routed.png runs/dongola_roi_routed.png \
	runs/dongola_roi_small.png

# Overflow of a global routing that stopped, over the placed floorplan
# (generated by flow/congestion_map.py from the stage's congestion report).
runs/%_congestion.png: $(BUILD_ROOT)/%/reports/congestion.rpt $(BUILD_ROOT)/%/detail_place.def
	@python3 flow/congestion_map.py $^ $@ 2

# ==========================================================================
# checks
# ==========================================================================

# Floorplan and scan targets of a placed level.
check-floorplan-%: $(BUILD_ROOT)/%/detail_place.odb
	@$(call tool_env,$*) openroad -exit -no_init -no_splash flow/check_floorplan.tcl \
		> $(BUILD_ROOT)/$*/check_floorplan.log 2>&1 \
		|| { grep -E "FAULT|CHECK|Error" $(BUILD_ROOT)/$*/check_floorplan.log; exit 1; }
	@grep -E "utilization|scan chains|CHECK" $(BUILD_ROOT)/$*/check_floorplan.log

# A bad copy of a level's placement, written by a case script, must fail
# the floorplan check with both of the given faults: level, case script,
# bad database, then the two faults' patterns.
define floorplan_fails
	@$(call tool_env,$(1)) openroad -exit -no_init -no_splash tests/cases/$(2).tcl \
		> $(BUILD_ROOT)/$(1)/floorplan_bad.log 2>&1 || { tail $(BUILD_ROOT)/$(1)/floorplan_bad.log; exit 1; }
	@! $(call tool_env,$(1)) PLACED_DB=$(BUILD_ROOT)/$(1)/$(3).odb \
		openroad -exit -no_init -no_splash flow/check_floorplan.tcl > $(BUILD_ROOT)/$(1)/check_floorplan_bad.log 2>&1
	@grep -q "$(4)" $(BUILD_ROOT)/$(1)/check_floorplan_bad.log
	@grep -q "$(5)" $(BUILD_ROOT)/$(1)/check_floorplan_bad.log
	@grep -E "FAULT|CHECK" $(BUILD_ROOT)/$(1)/check_floorplan_bad.log
	@echo "$@: the bad floorplan was rejected"
endef

# The floorplan check must reject a quarter with a turned bank and a pin
# on the wrong edge.
check-floorplan-fails: $(QUARTER)/detail_place.odb
	$(call floorplan_fails,roi_quarter,floorplan_bad,floorplan_bad,FAULT memory .* not flipped in y,FAULT pin pix_data\[5\] is on the north edge)

# At the top, the check must reject an east quarter that is not mirrored
# and a pixel pin out of line with its quarter's pin.
check-floorplan-top-fails: $(TOP)/detail_place.odb
	$(call floorplan_fails,dongola_roi,floorplan_top_bad,floorplan_top_bad,FAULT quarter .* is in R0$(comma) not MY,FAULT pin pix_data\[5\] is not under pin pix_data\[5\] of quarter 0)

# At the top, the check must also reject clk chains out of balance and a
# chain that changes clock.
check-scan-top-fails: $(TOP)/detail_place.odb
	$(call floorplan_fails,dongola_roi,scan_top_bad,scan_top_bad,FAULT main clock chains differ by,FAULT chain 1 changes clock: clk to pclk to clk)

# The flow's own stops must each catch their defect.
check-flow-fails: $(QUARTER)/detail_place.odb
	@$(call tool_env,roi_quarter) openroad -exit -no_init -no_splash tests/cases/flow_checks.tcl \
		> $(QUARTER)/flow_checks.log 2>&1 || { tail $(QUARTER)/flow_checks.log; exit 1; }
	@grep -E "caught|FLOW CHECKS" $(QUARTER)/flow_checks.log

# Every bump source point of the top lies on its rail's M9 straps.
check-bumps: $(TOP)/pdn.odb
	@DATABASE=$< SOURCES=signoff/dongola_roi.bumps.toml openroad -exit -no_init -no_splash flow/bumps.tcl \
		> $(TOP)/bumps.log 2>&1 || { grep -E "FAULT|Error" $(TOP)/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP)/bumps.log

# The first point moved 1 um east, off its strap, must be found.
check-bumps-fails: $(TOP)/pdn.odb
	@awk '!moved && match($$0, /\["M9", +[0-9.]+,/) { \
		x = substr($$0, RSTART + 6, RLENGTH - 7); \
		sub(/\["M9", +[0-9.]+,/, sprintf("[\"M9\",  %.3f,", x + 1)); moved = 1 } { print }' \
		signoff/dongola_roi.bumps.toml > $(TOP)/bumps_shifted.toml
	@! cmp -s signoff/dongola_roi.bumps.toml $(TOP)/bumps_shifted.toml
	@! DATABASE=$< SOURCES=$(TOP)/bumps_shifted.toml openroad -exit -no_init -no_splash flow/bumps.tcl \
		> $(TOP)/bumps_shifted.log 2>&1
	@grep "FAULT .*lies on no M9 strap of VDD" $(TOP)/bumps_shifted.log
	@echo "check-bumps-fails: the shifted point was found"

# ==========================================================================
# sign-off
# ==========================================================================

# Each run writes to a folder of its own.
#
# signoff-checks builds both levels from the sources to GDS, runs sign-off
# on each, then the project's own reports and simulations on the final
# views. make signoff runs them and then the hand-off (section below).
# The own reports, scan flush and four-state check name no stage as a
# prerequisite, so that they also run on other build folders: they run in
# a second make, once both levels are built, so that make -j cannot start
# them on missing databases. The partition's sign-off runs beside the
# top's build.
signoff-checks:
	@status=0; \
	$(MAKE) -k signoff-roi_quarter $(TOP)/final.gds || status=1; \
	$(MAKE) -k signoff-final OWN_SCAN_STAGE=final OWN_XCHECK_STAGE=final || status=1; \
	exit $$status

signoff-final: signoff-dongola_roi reports own-scan own-xcheck-netlist

# SIGNOFF_FLAGS passes flags to both runs: --release for the release bars,
# --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-roi_quarter: $(QUARTER)/final.gds $(QUARTER_VIEWS)
	signoff run signoff/roi_quarter.toml $(SIGNOFF_FLAGS) --out build/signoff/roi_quarter -j $(THREADS)

signoff-dongola_roi: $(TOP)/final.gds $(QUARTER_VIEWS) $(QUARTER)/final.gds
	signoff run signoff/dongola_roi.toml $(SIGNOFF_FLAGS) --out build/signoff/dongola_roi -j $(THREADS)

signoff-design:
	signoff run signoff/dongola_roi.toml --only lock,design,bench,coverage,mutants --out build/signoff/dongola_roi.design -j $(THREADS)

early-roi_quarter: $(QUARTER)/detail_place.odb
	signoff run signoff/roi_quarter.toml --early $< --out build/signoff/roi_quarter.early -j $(THREADS)

early-dongola_roi: $(TOP)/synth.v $(QUARTER_VIEWS)
	signoff run signoff/dongola_roi.toml --early $< --out build/signoff/dongola_roi.early -j $(THREADS)

early-dongola_roi-placed: $(TOP)/detail_place.odb
	signoff run signoff/dongola_roi.toml --early $< --out build/signoff/dongola_roi.early_placed -j $(THREADS)

# The continuous-integration set: sources against the bench, the quarter
# through placement with its checks, and the constraints of both levels.
ci:
	$(MAKE) ci-checks VIEW_SOURCE=detail_place

ci-checks: signoff-design units unit-crossing-fails own-xcheck-rtl own-xcheck-fails quarter-placed check-floorplan-roi_quarter \
	check-floorplan-fails check-flow-fails early-roi_quarter early-dongola_roi

# unit benches of the partition, the scheduler and the issue side
units: unit-quarter unit-scheduler unit-issue unit-top unit-crossing

clean:
	rm -rf $(QUARTER) $(TOP) $(LIB_DIR)

# ==========================================================================
# hand-off views and reports
# ==========================================================================

# make handoff writes what chip integration receives, from the routed
# databases of $(QUARTER) and $(TOP), into a folder of its own, so that it
# also runs on a build that it must not write into:
#   make handoff BUILD_ROOT=build/pass5 QUARTER=build/roi_quarter
# It depends on no stage, so it never starts a stage; an input that is
# missing stops it.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports

HANDOFF.roi_quarter := $(HANDOFF_DIR)/roi_quarter
HANDOFF.dongola_roi := $(HANDOFF_DIR)/dongola_roi
SOURCE.roi_quarter  := $(QUARTER)
SOURCE.dongola_roi  := $(TOP)

handoff_level = $(addprefix $(HANDOFF.$(1))/$(1),.gds .lef .v \
	$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

HANDOFF_VIEWS := $(call handoff_level,roi_quarter) $(call handoff_level,dongola_roi) \
	$(HANDOFF_CORNERS:%=$(HANDOFF.roi_quarter)/roi_quarter_%.lib)
HANDOFF_REPORT_FILES := $(addprefix $(HANDOFF_REPORTS)/,budgets.txt flat_timing.txt clock_tree.txt pins.txt)

.PHONY: signoff-checks signoff-final handoff handoff-views handoff-reports handoff-check handoff-check-fails

# Sign-off runs every part, then the hand-off, and fails if any of them did.
signoff:
	@status=0; \
	$(MAKE) -k signoff-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

handoff:
	rm -rf $(HANDOFF.roi_quarter) $(HANDOFF.dongola_roi) $(HANDOFF_REPORTS)
	$(MAKE) handoff-views
	$(MAKE) handoff-reports
	$(MAKE) handoff-check

# --------------------------------------------------------------------------
# views
# --------------------------------------------------------------------------

handoff_input = @test -s $(1) || { echo "hand-off input missing or empty: $(1)"; exit 1; }

# A level's GDS, netlist and parasitics are the routed level's own. The
# top's GDS already holds the quarter's layout, merged when it was streamed.
# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics, as sign-off reads them.
$(HANDOFF_DIR)/%.gds:
	$(call handoff_input,$(SOURCE.$(notdir $*))/final.gds)
	@mkdir -p $(@D)
	cp $(SOURCE.$(notdir $*))/final.gds $@

$(HANDOFF_DIR)/%.v:
	$(call handoff_input,$(SOURCE.$(notdir $*))/final.v)
	@mkdir -p $(@D)
	cp $(SOURCE.$(notdir $*))/final.v $@

define handoff_spef
$$(HANDOFF_DIR)/%_$(1).spef:
	$$(call handoff_input,$$(SOURCE.$$(notdir $$*))/final.spef)
	@mkdir -p $$(@D)
	cp $$(SOURCE.$$(notdir $$*))/final.spef $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# Abstract LEF of either level from its routed database.
$(HANDOFF_DIR)/%.lef:
	$(call handoff_input,$(SOURCE.$(notdir $*))/final.odb)
	@mkdir -p $(@D)
	@echo "$(notdir $*) hand-off abstract"
	@$(call tool_env,$(notdir $*)) BUILD=$(SOURCE.$(notdir $*)) VIEW=lef VIEW_SOURCE=final VIEW_DIR=$(@D) \
		openroad -exit -no_init -no_splash flow/abstract.tcl > $(@D)/abstract_lef.log 2>&1 \
		|| { tail -30 $(@D)/abstract_lef.log; exit 1; }

# One timing view per corner, each in a session of its own and from the
# constraints without the port drivers (flow/abstract.tcl).
$(HANDOFF.roi_quarter)/roi_quarter_%.lib:
	$(call handoff_input,$(QUARTER)/final.odb)
	$(call handoff_input,$(QUARTER)/final.spef)
	@mkdir -p $(@D)
	@echo "roi_quarter hand-off $* view"
	@$(call tool_env,roi_quarter) BUILD=$(QUARTER) VIEW=$* VIEW_SOURCE=final VIEW_DIR=$(@D) \
		openroad -exit -no_init -no_splash flow/abstract.tcl > $(@D)/abstract_$*.log 2>&1 \
		|| { tail -30 $(@D)/abstract_$*.log; exit 1; }

handoff-views: $(filter-out %.sdc,$(HANDOFF_VIEWS))

# --------------------------------------------------------------------------
# reports
# --------------------------------------------------------------------------

# Sessions run $(THREADS) at a time, one thread each. Budgets run at each
# level in both modes at every corner. Their SS sessions run first and
# write the level's hand-off constraints, whose reference pins the other
# corners then measure. Flat timing of both levels runs at SS and FF in
# both modes, and clock latency and skew at SS and FF. The pin report
# reads each level's hand-off LEF.
HANDOFF_FIRST := $(foreach level,roi_quarter dongola_roi,$(foreach mode,$(HANDOFF_MODES),budgets/$(level)/$(mode)/slow))
HANDOFF_LATER := \
	$(foreach level,roi_quarter dongola_roi,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,typical fast, \
		budgets/$(level)/$(mode)/$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,flat_timing/dongola_roi/$(mode)/$(corner))) \
	$(foreach corner,slow fast,clock_tree/dongola_roi/func/$(corner))
HANDOFF_SESSIONS := $(HANDOFF_FIRST) $(HANDOFF_LATER)
HANDOFF_ORDER    := \
	$(foreach level,roi_quarter dongola_roi,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		budgets/$(level)/$(mode)/$(corner)))) \
	$(filter-out budgets/%,$(HANDOFF_LATER))

handoff-reports: REPORT_TOP_DIR     = $(abspath $(TOP))
handoff-reports: REPORT_QUARTER_DIR = $(abspath $(QUARTER))
handoff-reports: REPORT_LIB_DIR     = $(abspath $(LIB_DIR))

# The quarter's budgets are its own, from its netlist and parasitics alone.
handoff_env.roi_quarter = $(report_flat_env) TOP_DESIGN=roi_quarter QUARTER_INSTANCES= \
	TOP_NETLIST=$(REPORT_QUARTER_DIR)/final.v TOP_SPEF=$(REPORT_QUARTER_DIR)/final.spef BUDGET_CLOCKS=clk
handoff_env.dongola_roi = $(report_flat_env) BUDGET_CLOCKS="clk pclk"

# One session as a shell script: script, level, mode, corner.
handoff_name   = $(subst /,_,$(1))
handoff_script = $(call handoff_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)))
define handoff_session
cd $(abspath $(HANDOFF_REPORTS)) && $(handoff_env.$(2)) MODE=$(3) CORNER=$(4) \
SDC=$(REPORT_ROOT)/flow/constraints/$(2)_$(3).sdc REPORT=$(abspath $(HANDOFF_REPORTS))/$(call handoff_name,$(1)/$(2)/$(3)/$(4)).txt \
$(if $(filter budgets/slow,$(1)/$(4)),SDC_OUT=$(abspath $(HANDOFF.$(2)))/$(2)_$(3).sdc) \
$(if $(filter budgets/typical budgets/fast,$(1)/$(4)),REFERENCE_SDC=$(abspath $(HANDOFF.$(2)))/$(2)_$(3).sdc) \
$(REPORT_STA) $(REPORT_SCRIPTS)/$(1).tcl > $(call handoff_name,$(1)/$(2)/$(3)/$(4)).log 2>&1
endef

handoff-reports:
	$(shell mkdir -p $(HANDOFF_REPORTS)/sessions $(HANDOFF.roi_quarter) $(HANDOFF.dongola_roi))
	$(foreach session,$(HANDOFF_SESSIONS),$(file >$(HANDOFF_REPORTS)/sessions/$(call handoff_name,$(session)).sh,$(call handoff_script,$(subst /, ,$(session)))))
	@echo "$(words $(HANDOFF_SESSIONS)) report sessions, $(THREADS) at a time"
	@for batch in "$(HANDOFF_FIRST)" "$(HANDOFF_LATER)"; do \
	  for session in $$batch; do echo $(HANDOFF_REPORTS)/sessions/$$(echo $$session | tr / _).sh; done \
	    | xargs -P $(THREADS) -n 1 sh || true; \
	done
	@for script in budgets flat_timing clock_tree; do \
	  for session in $(HANDOFF_ORDER); do \
	    case $$session in $$script/*) ;; *) continue ;; esac; \
	    name=$$(echo $$session | tr / _); \
	    if grep -q "^RESULT" $(HANDOFF_REPORTS)/$$name.txt 2>/dev/null; then \
	      cat $(HANDOFF_REPORTS)/$$name.txt; \
	    else \
	      echo "RESULT $$session: FAIL, stopped before its end"; \
	      tail -n 3 $(HANDOFF_REPORTS)/$$name.log; \
	    fi; \
	    echo; \
	  done > $(HANDOFF_REPORTS)/$$script.txt; \
	done
	@for level in roi_quarter dongola_roi; do \
	  python3 flow/reports/pins.py $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_REPORTS)/pins_$$level.txt > /dev/null \
	    || echo "RESULT pins $$level: FAIL, stopped before its end" > $(HANDOFF_REPORTS)/pins_$$level.txt; \
	  cat $(HANDOFF_REPORTS)/pins_$$level.txt; echo; \
	done > $(HANDOFF_REPORTS)/pins.txt
	@grep -h "^RESULT" $(HANDOFF_REPORT_FILES)

# --------------------------------------------------------------------------
# check
# --------------------------------------------------------------------------

# Every view and report must be there and not empty, every report session
# must have run to its end, and the top's GDS must hold the quarter's
# layout, placed four times.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)

handoff-check:
	@status=0; \
	for file in $(subst $(HANDOFF_DIR)/,$(HANDOFF_CHECK_DIR)/,$(HANDOFF_VIEWS) $(HANDOFF_REPORT_FILES)); do \
	  test -s $$file || { echo "FAULT hand-off file missing or empty: $$file"; status=1; }; \
	done; \
	for file in $(subst $(HANDOFF_DIR)/,$(HANDOFF_CHECK_DIR)/,$(HANDOFF_REPORT_FILES)); do \
	  if grep -q "stopped before its end" $$file 2>/dev/null; then \
	    echo "FAULT hand-off report incomplete: $$file"; status=1; \
	  fi; \
	done; \
	test -s $(HANDOFF_CHECK_DIR)/dongola_roi/dongola_roi.gds \
	  && { GDS=$(HANDOFF_CHECK_DIR)/dongola_roi/dongola_roi.gds TOP_CELL=dongola_roi BLOCK=roi_quarter COPIES=4 \
	       klayout -zz -r flow/gds_blocks.py || status=1; }; \
	if [ $$status = 0 ]; then echo "HANDOFF CHECK: PASS"; else echo "HANDOFF CHECK: FAIL"; fi; \
	exit $$status

# A copy of the hand-off without the quarter's FF view, and with the
# quarter's GDS in place of the top's, must fail the check on both.
HANDOFF_BAD := build/handoff_bad

handoff-check-fails:
	rm -rf $(HANDOFF_BAD)
	cp -r $(HANDOFF_DIR) $(HANDOFF_BAD)
	rm $(HANDOFF_BAD)/roi_quarter/roi_quarter_fast.lib
	cp $(HANDOFF.roi_quarter)/roi_quarter.gds $(HANDOFF_BAD)/dongola_roi/dongola_roi.gds
	@! $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1
	@grep "FAULT hand-off file missing or empty: .*roi_quarter_fast.lib" $(HANDOFF_BAD)/check.log
	@grep "FAULT cell roi_quarter is placed 0 times" $(HANDOFF_BAD)/check.log
	@echo "handoff-check-fails: the missing view and the unmerged GDS were found"

# --------------------------------------------------------------------------
# documents
# --------------------------------------------------------------------------

# Every document and run record builds under docutils without a warning.
DOCS     ?= $(wildcard doc/*.rst runs/*.rst)
DOCS_LOG := build/docs_check.log

.PHONY: docs-check docs-check-fails

docs-check:
	@status=0; \
	for file in $(DOCS); do \
	  python3 -m docutils --report=warning --exit-status=warning $$file /dev/null \
	    || { echo "FAULT $$file does not build clean"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "DOCS CHECK: PASS, $(words $(DOCS)) files"; else echo "DOCS CHECK: FAIL"; fi; \
	exit $$status

# A title with a short rule and a table with text in its margin.
docs-check-fails:
	@mkdir -p $(dir $(DOCS_LOG))
	@! $(MAKE) --no-print-directory docs-check DOCS=tests/cases/docs_bad.rst > $(DOCS_LOG) 2>&1
	@grep "Title underline too short" $(DOCS_LOG)
	@grep "Malformed table" $(DOCS_LOG)
	@grep "FAULT tests/cases/docs_bad.rst" $(DOCS_LOG)
	@echo "docs-check-fails: the short title rule and the malformed table were found"

# ==========================================================================
# unit benches, own checks and the protocol model
# ==========================================================================

include tests/unit/unit.mk
include tests/unit/scheduler.mk
include tests/unit/issue.mk
include tests/unit/case3.mk
include tests/unit/quarter_bench.mk
include tests/unit/crossing.mk
include tests/own/own.mk
include tests/own/reports.mk
include model/murphi/model.mk
