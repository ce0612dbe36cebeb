# Pickering-PEC build

DESIGN := pickering_pec
LINKS ?= 2
export LINKS
export TMPDIR := /tmp

# Builds at another link count go beside the main one
BUILD := build/$(DESIGN)$(if $(filter-out 2,$(LINKS)),_links$(LINKS))
PLACED := $(BUILD)/place/placed.odb

OPENROAD := openroad -no_init -no_splash -exit -threads 4
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_COMMON := flow/settings.tcl flow/common.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: feed-points ci picture synth floorplan pdn place cts route views ci-flow check-constraints check-floorplan early faults model unit mutant-proofs signoff FORCE

# Stage inputs, stamped by content
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(FLOW_COMMON)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_COMMON)
PDN_INPUTS := flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS := flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(sort $(CONSTRAINTS)) $(GRADE_PLACE_INPUTS)
CTS_INPUTS := flow/cts.tcl flow/clock_groups.tcl $(FLOW_COMMON) $(sort $(CONSTRAINTS))
ROUTE_INPUTS := flow/route.tcl $(FLOW_COMMON) $(sort $(CONSTRAINTS))
FINISH_INPUTS := flow/finish.tcl flow/lef_keepout.tcl flow/scan.tcl $(FLOW_COMMON)

$(BUILD)/%/inputs.sha: FORCE
	@scripts/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)

# Stages
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(PLACED) $(BUILD)/place/layout.png

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	yosys -q -c flow/synth.tcl -l $(@D)/synth.log

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/$(DESIGN).v $(BUILD)/floorplan/inputs.sha
	mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl | tee $(@D)/floorplan.log

$(BUILD)/pdn/pdn.odb: $(BUILD)/floorplan/floorplan.odb $(BUILD)/pdn/inputs.sha
	mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl | tee $(@D)/pdn.log

$(PLACED): $(BUILD)/pdn/pdn.odb $(BUILD)/place/inputs.sha
	mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl | tee $(@D)/place.log

LAYOUT_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef fakeregfile_64x64.lef

$(BUILD)/place/layout.png: $(PLACED) flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/place/placed.def -rd image_file=$@ -rd width=1600 \
	  -rd lef_files="$(LAYOUT_LEFS)"

# Clock tree, routing and the hand-off views
FINISH := $(BUILD)/finish
CORNERS := ss tt ff
LAYOUT_VIEWS := $(addprefix $(FINISH)/$(DESIGN),.gds .def .v .lef) $(FINISH)/scan_chains.tsv \
  $(foreach c,$(CORNERS),$(FINISH)/$(DESIGN)_$(c).spef)
VIEWS := $(LAYOUT_VIEWS) $(foreach c,$(CORNERS),$(FINISH)/$(DESIGN)_$(c).lib $(FINISH)/$(DESIGN)_$(c)_early.lib) \
  $(FINISH)/$(DESIGN)_func.sdc $(FINISH)/$(DESIGN)_shift.sdc $(FINISH)/layout.png $(FINISH)/congestion.png

cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/final.odb
views: $(VIEWS)

$(BUILD)/cts/cts.odb: $(PLACED) $(BUILD)/cts/inputs.sha
	mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl | tee $(@D)/cts.log

$(BUILD)/route/final.odb: $(BUILD)/cts/cts.odb $(BUILD)/route/inputs.sha
	mkdir -p $(@D)
	$(OPENROAD) flow/route.tcl | tee $(@D)/route.log

$(LAYOUT_VIEWS) &: $(BUILD)/route/final.odb $(BUILD)/finish/inputs.sha
	mkdir -p $(FINISH)
	$(OPENROAD) flow/finish.tcl | tee $(FINISH)/finish.log

# Each corner's late and early timing models in a session of their own
$(FINISH)/$(DESIGN)_%.lib $(FINISH)/$(DESIGN)_%_early.lib: $(FINISH)/$(DESIGN)_%.spef flow/liberty.tcl $(CONSTRAINTS)
	CORNER=$* $(OPENROAD) flow/liberty.tcl | tee $(FINISH)/liberty_$*.log

$(FINISH)/$(DESIGN)_%.sdc: $(FINISH)/$(DESIGN)_ss.spef flow/sdc.tcl $(CONSTRAINTS)
	MODE=$* $(OPENROAD) flow/sdc.tcl | tee $(FINISH)/sdc_$*.log

$(FINISH)/layout.png $(FINISH)/congestion.png &: $(BUILD)/route/final.odb flow/picture.tcl
	mkdir -p $(FINISH)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 flow/picture.tcl | tee $(FINISH)/picture.log

# Test command of the project
ci:
	scripts/ci.sh

# Flow through global placement with its checks, as CI runs it
ci-flow: place
	$(MAKE) check-constraints check-floorplan check-slot early

check-constraints:
	MODE=func DATABASE=$(PLACED) $(OPENROAD) scripts/check_constraints.tcl
	MODE=shift DATABASE=$(PLACED) $(OPENROAD) scripts/check_constraints.tcl

# Feed points of the chip grid for the IR analysis
feed-points: $(BUILD)/pdn/pdn.odb
	DATABASE=$< OUTPUT=signoff/feed_points.toml $(OPENROAD) scripts/feed_points.tcl

check-floorplan:
	DATABASE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED)

# Each own check fails on its deliberately broken input
faults:
	tests/faults/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath build/model)

# Unit benches of the five units
UNIT_SCRATCH := $(abspath build/unit)
unit:
	mkdir -p $(UNIT_SCRATCH)
	SCRATCH=$(UNIT_SCRATCH) tb/unit/decoder/run.sh
	SCRATCH=$(UNIT_SCRATCH) tb/unit/generator/run.sh
	$(MAKE) -C tb/unit/tracker BUILD=$(UNIT_SCRATCH)/tracker
	SCRATCH=$(UNIT_SCRATCH) tb/unit/reassembler/run.sh 2
	SCRATCH=$(UNIT_SCRATCH) tb/unit/regs/run.sh

# Equivalence proofs of the surviving mutants, and the test that kills mutant 11
mutant-proofs:
	scripts/mutant_proofs.sh build/mutant_proofs

# Proofs of release 1.2's drop count and APB completer
# The 32-bit count's full value is out of reach in simulation.
.PHONY: fix-proofs
fix-proofs: fix-tree
	scripts/fix_proofs.sh $(FIX_TREE)/rtl build/fix_proofs

# Sign-off: the command on the whole design, then the project's own scripts
FINAL := $(BUILD)/route/final.odb
SCAN_CHAINS := $(FINISH)/scan_chains.tsv
SIGNOFF_PARASITICS := build/signoff/$(DESIGN)/parasitics
CHECKS := $(BUILD)/checks
OWN_CHECKS := signoff-scan-shift signoff-reset-x signoff-slvt signoff-utilization signoff-clocks

.PHONY: own-signoff signoff-faults signoff-count-placement $(OWN_CHECKS)

# SIGNOFF_FLAGS passes options to every run, --record or --release
# The command writes the record only in a run of its own, and a release run
# compares its figures with that record.
# Each level is built on the routed database of the one before, so with two
# jobs a level's sign-off runs while the next level is built. A sign-off run
# and one detailed route (about 18 GB at 8 threads) then share the memory.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

.PHONY: signoff-frozen signoff-eco signoff-fix signoff-1g

# The speed grade is built after the three releases, whose detailed routes
# would otherwise share the memory with its own.
signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-frozen signoff-eco signoff-fix || status=1; \
	$(MAKE) -k signoff-1g || status=1; \
	exit $$status

signoff-frozen: views
	$(MAKE) signoff-layout

signoff-eco: eco-views
	$(MAKE) signoff-layout DESIGN_CONFIG=$(DESIGN)_eco FINAL=$(ECO_FINAL) SCAN_CHAINS=$(ECO_BUILD)/finish/scan_chains.tsv \
	  CHECKS=$(ECO_DIR)/checks EXTRA_CHECKS=signoff-count-placement

signoff-fix: fix-views
	$(MAKE) signoff-layout DESIGN_CONFIG=$(DESIGN)_fix FINAL=$(FIX_FINAL) SCAN_CHAINS=$(FIX_BUILD)/finish/scan_chains.tsv \
	  CHECKS=$(FIX_DIR)/checks EXTRA_CHECKS=signoff-count-placement

# Run the command on one layout, and its own scripts beside it
# The clock script reads the parasitics that the command extracts, so it
# follows the command. The other scripts log to a file of their own.
DESIGN_CONFIG ?= $(DESIGN)
EXTRA_CHECKS ?=
.PHONY: signoff-layout
signoff-layout:
	mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) -k $(filter-out signoff-clocks,$(OWN_CHECKS)) $(EXTRA_CHECKS) > $(CHECKS)/own.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k signoff-clocks SIGNOFF_PARASITICS=build/signoff/$(DESIGN_CONFIG)/parasitics || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS)/own.log; \
	exit $$status

own-signoff:
	$(MAKE) -k $(OWN_CHECKS)

signoff-scan-shift:
	scripts/signoff/scan_shift.sh $(CHECKS)/scan_shift $(FINAL) $(SCAN_CHAINS)

signoff-reset-x:
	scripts/signoff/reset_x.sh $(CHECKS)/reset_x $(FINAL)

signoff-slvt:
	scripts/signoff/database_check.sh slvt_share $(FINAL)

signoff-utilization:
	scripts/signoff/database_check.sh utilization $(FINAL)

signoff-count-placement:
	scripts/signoff/database_check.sh count_placement $(FINAL)

# Spare cells tied, placed and driving nothing
.PHONY: signoff-spares
signoff-spares:
	mkdir -p $(CHECKS)
	DATABASE=$(FINAL) OUTPUT=$(CHECKS)/spare_cells.tsv $(OPENROAD) scripts/spare_cells.tcl

signoff-clocks:
	scripts/signoff/clocks.sh $(CHECKS)/clocks $(FINAL) '$(SIGNOFF_PARASITICS)/{CORNER}.spef'

# Hand-off views read back, and the timing model against flat timing
# The views of the ECO are checked by FINAL=$(ECO_FINAL), as own-signoff does.
VIEWS_DIR = $(patsubst %/route/final.odb,%/finish,$(FINAL))
OWN_CHECKS += check-views check-model-timing
.PHONY: check-views check-model-timing

check-views:
	scripts/signoff/views.sh $(CHECKS)/views $(VIEWS_DIR)

check-model-timing:
	scripts/signoff/model_timing.sh $(CHECKS)/model_timing $(VIEWS_DIR)

# Each own sign-off script fails on its deliberately broken input
signoff-faults:
	tests/faults/signoff/run.sh

# Functional ECOs on a routed database
# A level applies its patch folders in turn to a copy of the sources, whose
# netlist gives the changed logic, and is built on the routed database and
# logical netlist of its base, which stay as they are.
# $(call eco_level,LEVEL,PREFIX) reads PREFIX_DIR, PREFIX_PATCH_DIRS,
# PREFIX_CHANGED_REGISTERS, PREFIX_REMOVED_REGISTERS, PREFIX_BASE_DB,
# PREFIX_BASE_NETLIST and PREFIX_FROZEN_REASON.
ECO_ROUTE_INPUTS := flow/eco.tcl flow/eco_patch.tcl flow/eco_route.tcl flow/clock_groups.tcl flow/scan.tcl $(FLOW_COMMON)
ECO_FIX_INPUTS := flow/eco_fix.tcl flow/eco_route.tcl $(FLOW_COMMON)
ECO_LOGICAL_INPUTS := flow/eco_netlist.tcl flow/eco_patch.tcl $(FLOW_COMMON)
TREE_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v tests/cases/* model/pec_model/*.py constraints/*.sdc))

define eco_level
$(2)_TREE := $$($(2)_DIR)/tree
$(2)_BUILD := $$($(2)_TREE)/build/$(DESIGN)
$(2)_NETLIST := $$($(2)_BUILD)/synth/$(DESIGN).v
$(2)_ROUTED := $$($(2)_BUILD)/route/eco_routed.odb
$(2)_FINAL := $$($(2)_BUILD)/route/final.odb
$(2)_LOGICAL := $$($(2)_DIR)/logical/$(DESIGN).v
$(2)_PATCHES := $$(foreach folder,$$($(2)_PATCH_DIRS),$$(sort $$(wildcard $$(folder)/*.patch)))
$(2)_TREE_INPUTS := $$($(2)_PATCHES) scripts/eco_tree.sh design.json $$(TREE_SOURCES)
$(2)_CONES_INPUTS := flow/eco_cones.tcl $$($(2)_CHANGED_REGISTERS) $$($(2)_REMOVED_REGISTERS)

.PHONY: $(1)-tree $(1)-synth $(1) $(1)-logical $(1)-views $(1)-frozen

# Stage stamps of the level
$$($(2)_DIR)/tree.sha: FORCE
	@scripts/stamp.sh $$@ $$($(2)_TREE_INPUTS)

$$($(2)_DIR)/cones.sha: FORCE
	@scripts/stamp.sh $$@ $$($(2)_CONES_INPUTS)

$$($(2)_DIR)/%.sha: FORCE
	@scripts/stamp.sh $$@ $$($$(shell echo $$* | tr a-z- A-Z_)_INPUTS)

# Every use of the tree goes through $(1)-tree, which points the tree's flow
# and scripts at this checkout, because a build folder may come from another
# clone.
$(1)-tree: $$($(2)_TREE)/design.rebased.json
	@scripts/eco_tree.sh --links $$($(2)_TREE)

$(1)-synth: $$($(2)_NETLIST)
$(1): $$($(2)_FINAL)

$$($(2)_TREE)/design.rebased.json: $$($(2)_DIR)/tree.sha
	scripts/eco_tree.sh $$($(2)_TREE) $$($(2)_PATCH_DIRS)

# Stamp the patched RTL, so that a change of the bench alone keeps the netlist
$$($(2)_DIR)/rtl.sha: $$($(2)_TREE)/design.rebased.json FORCE
	@scripts/stamp.sh $$@ $$$$(ls $$($(2)_TREE)/rtl/*.sv) flow/synth.tcl $$(FLOW_COMMON)

$$($(2)_NETLIST): $$($(2)_DIR)/rtl.sha $$(BUILD)/synth/$$(DESIGN).v | $(1)-tree
	mkdir -p $$(@D)
	cd $$($(2)_TREE) && yosys -q -c flow/synth.tcl -l build/$$(DESIGN)/synth/synth.log

# Cones of the new and changed registers against the base's logical netlist
$$($(2)_DIR)/patch.tcl: $$($(2)_NETLIST) $$($(2)_BASE_NETLIST) $$($(2)_DIR)/cones.sha
	ECO_NETLIST=$$($(2)_NETLIST) FROZEN_NETLIST=$$($(2)_BASE_NETLIST) ECO_CHANGED=$$($(2)_CHANGED_REGISTERS) \
	  ECO_REMOVED=$$($(2)_REMOVED_REGISTERS) ECO_PATCH=$$@ $$(OPENROAD) flow/eco_cones.tcl | tee $$($(2)_DIR)/cones.log

# ECO on the base's routed database
$$($(2)_ROUTED): $$($(2)_DIR)/patch.tcl $$($(2)_BASE_DB) $$($(2)_DIR)/eco_route.sha
	mkdir -p $$(@D)
	FROZEN_DB=$$($(2)_BASE_DB) ECO_PATCH=$$($(2)_DIR)/patch.tcl ECO_OUT=$$($(2)_BUILD) ECO_LEVEL=$(1) \
	  $$(OPENROAD) flow/eco.tcl | tee $$($(2)_DIR)/eco.log

# Post-route fix on the extracted ECO database
$$($(2)_FINAL): $$($(2)_ROUTED) $$($(2)_DIR)/eco_fix.sha
	FROZEN_DB=$$($(2)_BASE_DB) ECO_OUT=$$($(2)_BUILD) ECO_LEVEL=$(1) $$(OPENROAD) flow/eco_fix.tcl | tee $$($(2)_DIR)/eco_fix.log

# Reference netlist of the level: the base's logical netlist with the patch applied
$(1)-logical: $$($(2)_LOGICAL)

$$($(2)_LOGICAL): $$($(2)_DIR)/patch.tcl $$($(2)_BASE_NETLIST) $$($(2)_DIR)/eco_logical.sha
	mkdir -p $$(@D)
	ECO_PATCH=$$($(2)_DIR)/patch.tcl FROZEN_NETLIST=$$($(2)_BASE_NETLIST) ECO_LOGICAL_NETLIST=$$@ ECO_LEVEL=$(1) \
	  $$(OPENROAD) flow/eco_netlist.tcl | tee $$($(2)_DIR)/logical.log

# Hand-off views of the level, by the frozen design's own targets in the tree
# The tree has no flow stages before routing, so its routed database is taken
# as given (-o), and the views are cleared once when that database is newer
# than they are. The tree's make then runs every time, since it redoes a view
# whose scripts or stage inputs changed, which this rule can't see.
$(1)-views: $$($(2)_BUILD)/finish/views.done $$($(2)_LOGICAL)

$$($(2)_BUILD)/finish/views.done: $$($(2)_FINAL) FORCE | $(1)-tree
	if [ $$($(2)_FINAL) -nt $$@ ]; then rm -rf $$(@D); mkdir -p $$(@D); touch $$@; fi
	$$(MAKE) -C $$($(2)_TREE) -f $$(CURDIR)/Makefile -o build/$$(DESIGN)/route/final.odb views
	touch $$@

# Frozen table of the level's sign-off configuration, committed
$(1)-frozen: $$($(2)_FINAL)
	scripts/eco_frozen.sh $$($(2)_BUILD)/route/removed_cells.txt signoff/$$(DESIGN)_$(1).frozen.toml \
	  $$($(2)_BASE_DB) '$$($(2)_FROZEN_REASON)'
endef

# Late change, as an ECO on the frozen routed database
ECO_DIR := build/$(DESIGN)_eco
ECO_PATCH_DIRS := eco
ECO_CHANGED_REGISTERS := eco/changed_registers.txt
ECO_REMOVED_REGISTERS :=
ECO_BASE_DB := $(BUILD)/route/final.odb
ECO_BASE_NETLIST := $(BUILD)/synth/$(DESIGN).v
ECO_FROZEN_REASON := the late change goes in as an ECO on the frozen routed database; outline, pins and macro placement \
  stay, and no frozen cell moves. The ECO removes the frozen gates that drove only the changed registers
$(eval $(call eco_level,eco,ECO))

# Defect ECO of release 1.2, on the late change's routed database
# Its patches go on top of the late change's.
FIX_DIR := build/$(DESIGN)_fix
FIX_PATCH_DIRS := eco eco/fix
FIX_CHANGED_REGISTERS := eco/fix/changed_registers.txt
FIX_REMOVED_REGISTERS := eco/fix/removed_registers.txt
FIX_BASE_DB := $(ECO_FINAL)
FIX_BASE_NETLIST := $(ECO_LOGICAL)
FIX_FROZEN_REASON := the defect fix goes in as an ECO on the routed database of release 1.1; outline, pins and macro \
  placement stay, and no cell of release 1.1 moves. The ECO removes the drop backlog registers of the event queue and \
  the gates that then drive nothing
$(eval $(call eco_level,fix,FIX))

# Small picture of the newest release's routed layout for the README, committed
# It is drawn from the views of release 1.2, the defect ECO.
picture: $(FIX_BUILD)/finish/views.done
	cp $(FIX_BUILD)/finish/layout_small.png doc/images/layout.png

# Clock paths of the ECO's registers against the frozen ones at SS
.PHONY: eco-clock-paths
eco-clock-paths:
	scripts/eco_clock_paths.sh $(ECO_DIR)/clock_paths/eco.txt $(ECO_FINAL) $(ECO_BUILD)/route/final.spef $(FINAL)
	scripts/eco_clock_paths.sh $(ECO_DIR)/clock_paths/frozen.txt $(FINAL) $(BUILD)/route/final.spef $(FINAL)

# Speed grade 1.0 GHz (release 2.0)
# Release 1.2's function with the mends of eco/mend, placed and routed anew
# at a 1.000 ns core clock in release 1.2's slot. Its tree holds the patched
# sources and runs the flow's own stages, with the grade's settings after the
# checkout's.
GRADE_DIR := build/$(DESIGN)_1g
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_BUILD := $(GRADE_TREE)/build/$(DESIGN)
GRADE_FINAL := $(GRADE_BUILD)/route/final.odb
GRADE_SETTINGS := grade/1g/settings.tcl
GRADE_PATCH_DIRS := eco eco/fix eco/mend grade/1g
GRADE_PATCHES := $(foreach folder,$(GRADE_PATCH_DIRS),$(sort $(wildcard $(folder)/*.patch)))
GRADE_TREE_INPUTS := $(GRADE_PATCHES) scripts/eco_tree.sh scripts/grade_tree.sh design.json $(TREE_SOURCES)
GRADE_MAKE = $(MAKE) -C $(GRADE_TREE) -f $(CURDIR)/Makefile GRADE_PLACE_INPUTS="flow/slot.tcl flow/spares.tcl flow/count_band.tcl $(SLOT)"

.PHONY: 1g-tree 1g-check-slot 1g-synth 1g-floorplan 1g-pdn 1g-place 1g-cts 1g-route 1g 1g-views signoff-1g

$(GRADE_DIR)/tree.sha: FORCE
	@scripts/stamp.sh $@ $(GRADE_TREE_INPUTS)

$(GRADE_TREE)/design.rebased.json: $(GRADE_DIR)/tree.sha
	scripts/grade_tree.sh $(GRADE_TREE) $(GRADE_SETTINGS) $(GRADE_PATCH_DIRS)

# Every use of the tree rewrites its flow folder from this checkout
1g-tree: $(GRADE_TREE)/design.rebased.json
	@scripts/grade_tree.sh --links $(GRADE_TREE) $(GRADE_SETTINGS)

1g-synth 1g-floorplan 1g-pdn 1g-place 1g-cts 1g-route: 1g-%: 1g-tree
	$(GRADE_MAKE) $*

1g: 1g-route

# Constraints of the grade against its limits, on its synthesized netlist
.PHONY: 1g-early
1g-early: 1g-synth
	signoff run signoff/$(DESIGN)_1g.toml --early $(GRADE_BUILD)/synth/$(DESIGN).v

# Register block's unit bench on the grade's sources, core reset race included
# The bench ends with a zero exit status either way, so its verdict line is
# judged.
UNIT_TREE ?= $(GRADE_TREE)
.PHONY: 1g-unit
1g-unit: 1g-tree
	mkdir -p $(GRADE_DIR)
	BUILD_DIR=$(abspath $(GRADE_DIR)/unit_regs) $(UNIT_TREE)/tb/unit/regs/run.sh | tee $(GRADE_DIR)/unit_regs.log
	@if grep -q 'BENCH FAIL' $(GRADE_DIR)/unit_regs.log || ! grep -q '^BENCH PASS' $(GRADE_DIR)/unit_regs.log; then \
	  echo "1g-unit: the register unit bench of $(UNIT_TREE) failed"; exit 1; fi

# Release 1.2's proofs on the grade's RTL
.PHONY: 1g-proofs
1g-proofs: 1g-tree
	scripts/fix_proofs.sh $(GRADE_TREE)/rtl build/1g_proofs

# The grade's routed layout in release 1.2's slot
1g-check-slot: 1g-tree
	$(GRADE_MAKE) check-slot SLOT_LAYOUT=build/$(DESIGN)/route/final.odb

# Hand-off views, with the list of spare cells
# The views follow the slew fix, which swaps drivers on the routed database
# in place.
GRADE_SLEW := $(GRADE_BUILD)/route/slew.done
1g-views: 1g-tree
	$(GRADE_MAKE) route
	$(MAKE) $(GRADE_SLEW)
	$(GRADE_MAKE) views
	$(MAKE) $(GRADE_BUILD)/finish/spare_cells.tsv

# Drivers that break the slew limit once routed, swapped to a faster flavour
$(GRADE_SLEW): $(GRADE_FINAL) flow/slew_fix.tcl
	cd $(GRADE_TREE) && $(OPENROAD) flow/slew_fix.tcl | tee build/$(DESIGN)/route/slew_fix.log
	touch $@

$(GRADE_BUILD)/finish/spare_cells.tsv: $(GRADE_FINAL) scripts/spare_cells.tcl
	DATABASE=$(GRADE_FINAL) OUTPUT=$@ $(OPENROAD) scripts/spare_cells.tcl

signoff-1g: 1g-views
	$(MAKE) signoff-layout DESIGN_CONFIG=$(DESIGN)_1g FINAL=$(GRADE_FINAL) SCAN_CHAINS=$(GRADE_BUILD)/finish/scan_chains.tsv \
	  CHECKS=$(GRADE_DIR)/checks EXTRA_CHECKS="signoff-count-placement check-slot signoff-spares" SLOT_LAYOUT=$(GRADE_FINAL)

# Slot of release 1.2, which the speed grade must fit, committed
# The slot is read from release 1.2's routed database as it stands, which is
# not rebuilt for it. check-slot holds a layout (SLOT_LAYOUT, a database or a
# DEF) to the slot or to another layout (SLOT_REFERENCE).
SLOT := grade/slot.tsv
SLOT_LAYOUT ?= $(PLACED)
SLOT_REFERENCE ?= $(SLOT)
.PHONY: slot check-slot

slot:
	DATABASE=$(FIX_FINAL) OUTPUT=$(SLOT) $(OPENROAD) scripts/slot_extract.tcl

check-slot:
	LAYOUT=$(SLOT_LAYOUT) REFERENCE=$(SLOT_REFERENCE) $(OPENROAD) scripts/check_slot.tcl
