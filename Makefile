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

.PHONY: eco-tree eco-synth eco eco-logical eco-views eco-frozen feed-points ci picture synth floorplan pdn place cts route views ci-flow check-constraints check-floorplan early faults model unit mutant-proofs signoff FORCE

# Stage inputs, stamped by content
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(FLOW_COMMON)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_COMMON)
PDN_INPUTS := flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS := flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(sort $(CONSTRAINTS))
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
	$(MAKE) check-constraints check-floorplan early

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

# Sign-off: the command on the whole design, then the project's own scripts
FINAL := $(BUILD)/route/final.odb
SCAN_CHAINS := $(FINISH)/scan_chains.tsv
SIGNOFF_PARASITICS := build/signoff/$(DESIGN)/parasitics
CHECKS := $(BUILD)/checks
OWN_CHECKS := signoff-scan-shift signoff-reset-x signoff-slvt signoff-utilization signoff-clocks

.PHONY: own-signoff signoff-faults signoff-count-placement $(OWN_CHECKS)

# SIGNOFF_FLAGS passes options to both runs, --record or --release
# The command writes the record only in a run of its own, and a release run
# compares its figures with that record.
# The frozen layout's sign-off runs while the ECO is built, each with its own
# share of the cores.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

.PHONY: signoff-frozen signoff-eco

signoff:
	$(MAKE) -k -j2 signoff-frozen signoff-eco

signoff-frozen: views
	$(MAKE) signoff-layout

signoff-eco: eco-views
	$(MAKE) signoff-layout DESIGN_CONFIG=$(DESIGN)_eco FINAL=$(ECO_FINAL) SCAN_CHAINS=$(ECO_BUILD)/finish/scan_chains.tsv \
	  CHECKS=$(ECO_DIR)/checks EXTRA_CHECKS=signoff-count-placement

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

# Late change, as an ECO on the frozen routed database
# The patches in eco/ are applied to a copy of the sources, whose netlist
# gives the changed logic. The frozen build stays as it is.
ECO_DIR := build/$(DESIGN)_eco
ECO_TREE := $(ECO_DIR)/tree
ECO_BUILD := $(ECO_TREE)/build/$(DESIGN)
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_FINAL := $(ECO_BUILD)/route/final.odb
ECO_TREE_INPUTS := $(sort $(wildcard eco/*.patch)) scripts/eco_tree.sh design.json \
  $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v tests/cases/* model/pec_model/*.py constraints/*.sdc))

$(ECO_DIR)/tree.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_TREE_INPUTS)

eco-tree: $(ECO_TREE)/design.rebased.json
eco-synth: $(ECO_NETLIST)
eco: $(ECO_FINAL)

$(ECO_TREE)/design.rebased.json: $(ECO_DIR)/tree.sha
	scripts/eco_tree.sh $(ECO_TREE)

# Stamp the patched RTL, so that a change of the bench alone keeps the netlist
$(ECO_DIR)/rtl.sha: $(ECO_TREE)/design.rebased.json FORCE
	@scripts/stamp.sh $@ $$(ls $(ECO_TREE)/rtl/*.sv) flow/synth.tcl $(FLOW_COMMON)

$(ECO_NETLIST): $(ECO_DIR)/rtl.sha $(BUILD)/synth/$(DESIGN).v
	mkdir -p $(@D)
	cd $(ECO_TREE) && yosys -q -c flow/synth.tcl -l build/$(DESIGN)/synth/synth.log

$(ECO_DIR)/patch.tcl: $(ECO_NETLIST) $(BUILD)/synth/$(DESIGN).v flow/eco_cones.tcl eco/changed_registers.txt
	ECO_NETLIST=$(ECO_NETLIST) FROZEN_NETLIST=$(BUILD)/synth/$(DESIGN).v ECO_CHANGED=eco/changed_registers.txt \
	  ECO_PATCH=$@ $(OPENROAD) flow/eco_cones.tcl | tee $(ECO_DIR)/cones.log

# The ECO's stages, stamped by content as the frozen stages are
ECO_ROUTE_INPUTS := flow/eco.tcl flow/eco_patch.tcl flow/eco_route.tcl flow/clock_groups.tcl flow/scan.tcl $(FLOW_COMMON)
ECO_FIX_INPUTS := flow/eco_fix.tcl flow/eco_route.tcl $(FLOW_COMMON)
ECO_LOGICAL_INPUTS := flow/eco_netlist.tcl flow/eco_patch.tcl $(FLOW_COMMON)
ECO_ROUTED := $(ECO_BUILD)/route/eco_routed.odb
ECO_LOGICAL := $(ECO_DIR)/logical/$(DESIGN).v

$(ECO_DIR)/%.sha: FORCE
	@scripts/stamp.sh $@ $($(shell echo $* | tr a-z- A-Z_)_INPUTS)

$(ECO_ROUTED): $(ECO_DIR)/patch.tcl $(FINAL) $(ECO_DIR)/eco_route.sha
	mkdir -p $(@D)
	FROZEN_DB=$(FINAL) ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_OUT=$(ECO_BUILD) \
	  $(OPENROAD) flow/eco.tcl | tee $(ECO_DIR)/eco.log

# Post-route fix on the extracted ECO database
$(ECO_FINAL): $(ECO_ROUTED) $(ECO_DIR)/eco_fix.sha
	FROZEN_DB=$(FINAL) ECO_OUT=$(ECO_BUILD) $(OPENROAD) flow/eco_fix.tcl | tee $(ECO_DIR)/eco_fix.log

# Reference netlist of the ECO: the frozen netlist with the patch applied
eco-logical: $(ECO_LOGICAL)

$(ECO_LOGICAL): $(ECO_DIR)/patch.tcl $(BUILD)/synth/$(DESIGN).v $(ECO_DIR)/eco_logical.sha
	mkdir -p $(@D)
	ECO_PATCH=$(ECO_DIR)/patch.tcl FROZEN_NETLIST=$(BUILD)/synth/$(DESIGN).v ECO_LOGICAL_NETLIST=$@ \
	  $(OPENROAD) flow/eco_netlist.tcl | tee $(ECO_DIR)/logical.log

# Hand-off views of the ECO database, by the frozen design's own targets
# The tree's flow stages before routing do not exist, so its routed database
# is taken as given (-o), and its views are written anew whenever the ECO
# database is newer than they are.
eco-views: $(ECO_BUILD)/finish/views.done $(ECO_LOGICAL)

$(ECO_BUILD)/finish/views.done: $(ECO_FINAL)
	rm -rf $(ECO_BUILD)/finish
	$(MAKE) -C $(ECO_TREE) -f $(CURDIR)/Makefile -o build/$(DESIGN)/route/final.odb views
	touch $@

# Small picture of the ECO's routed layout for the README, committed
picture: $(ECO_BUILD)/finish/views.done
	cp $(ECO_BUILD)/finish/layout_small.png doc/images/layout.png

# Frozen table of the ECO's sign-off configuration, committed
eco-frozen: $(ECO_FINAL)
	scripts/eco_frozen.sh $(ECO_BUILD)/route/removed_cells.txt signoff/$(DESIGN)_eco.frozen.toml

# Clock paths of the ECO's registers against the frozen ones at SS
.PHONY: eco-clock-paths
eco-clock-paths:
	scripts/eco_clock_paths.sh $(ECO_DIR)/clock_paths/eco.txt $(ECO_FINAL) $(ECO_BUILD)/route/final.spef $(FINAL)
	scripts/eco_clock_paths.sh $(ECO_DIR)/clock_paths/frozen.txt $(FINAL) $(BUILD)/route/final.spef $(FINAL)
