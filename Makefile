# Sorter build

include tools/tools.mk

DESIGN = mts_sorter
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_CACHE ?= /var/cache/mts/build
export PLATFORM_DIR

# Synthesis inputs
# WINDOW_DEPTH is left to the RTL default unless it is given on the command line.
RTL = rtl/mts_pkg.sv $(filter-out rtl/mts_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC = constraints/$(DESIGN).common.sdc constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
WINDOW_DEPTH ?=
PARAMETERS = $(if $(WINDOW_DEPTH),WINDOW_DEPTH=$(WINDOW_DEPTH))

# Files that every layout stage reads
LAYOUT_COMMON = flow/settings.tcl flow/open.tcl tools/tools.mk $(SDC)

REPAIR_PHONY = repair-sources repair-layout repair lef-check correlation min-rc-hold
.PHONY: $(REPAIR_PHONY) all synth breakdown floorplan place equiv check picture early survivors ci-flow ci gate cts route eco gds timing targets \
  scan-shift shift-ir four-state bump-sources signoff views clean FORCE
.DELETE_ON_ERROR:

all: place

# Checksum stamps
# A stamp is rewritten only when the checksums of its inputs change, so make sees a new time
# stamp, and reruns the stage behind it, only after a real change of content.
define stamp
	@mkdir -p $(@D)
	@{ echo "parameters $(PARAMETERS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Build folder
# A fresh checkout gets build/ as a link into the cache, which holds the large files.
build/.exists:
	@if [ ! -e build ]; then mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) build; fi
	@touch $@

# Synthesis
build/synth/inputs.sum: $(RTL) tools/synth.tcl tools/tools.mk $(SDC) FORCE | build/.exists
	$(stamp)

build/synth/$(DESIGN).v: build/synth/inputs.sum
	@echo "Stage synth $(PARAMETERS)"
	@rm -rf build/synth/stages
	$(SYNTH) build/synth "$(PARAMETERS)" $(RTL) > build/synth/log.txt 2>&1 || { tail -30 build/synth/log.txt; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAILS)' build/synth/log.txt; then echo "Stage synth: constraints not applied"; rm -f $@; exit 1; fi
	@grep -E '^(cells|registers|area|worst slack)' build/synth/log.txt

synth: build/synth/$(DESIGN).v

# Area breakdown by unit, from a synthesis with the units kept apart, and flops by register group
build/breakdown/inputs.sum: $(RTL) tools/breakdown.tcl tools/tools.mk $(SDC) FORCE | build/.exists
	$(stamp)

build/breakdown/cell_usage_by_unit.txt: build/breakdown/inputs.sum
	@echo "Stage breakdown $(PARAMETERS)"
	$(SYNTH_UNITS) build/breakdown "$(PARAMETERS)" $(RTL) > build/breakdown/log.txt 2>&1 || { tail -30 build/breakdown/log.txt; exit 1; }

build/synth/register_groups.txt: build/synth/$(DESIGN).v flow/register_groups.py
	python3 flow/register_groups.py $< $@

breakdown: build/breakdown/cell_usage_by_unit.txt build/synth/register_groups.txt
	@awk '/^=== / { unit = $$2 } / cells$$/ && unit != "" { printf "unit %-28s %7d cells %10.1f um2\n", unit, $$1, $$2; unit = "" }' $<
	@head -12 build/synth/register_groups.txt

# Layout stages, each on the checkpoint of the one before
# A stage runs flow/STAGE.tcl, which reads build/PREVIOUS/ and writes build/STAGE/.
define layout_stage
build/$(1)/inputs.sum: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(1)/$(DESIGN).odb: build/$(1)/inputs.sum
	@echo "Stage $(1)"
	$$(LAYOUT) flow/$(1).tcl > build/$(1)/log.txt 2>&1 || { tail -30 build/$(1)/log.txt; exit 1; }
endef

# PIN_SOURCE names place_pin commands that replace the pin placement, for the repair release.
PIN_SOURCE ?=
export PIN_SOURCE

$(eval $(call layout_stage,floorplan,build/synth/$(DESIGN).v $(PIN_SOURCE)))
$(eval $(call layout_stage,tapcell,build/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,pdn,build/tapcell/$(DESIGN).odb))
$(eval $(call layout_stage,scan_swap,build/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,global_place,build/scan_swap/$(DESIGN).odb))
$(eval $(call layout_stage,scan_chains,build/global_place/$(DESIGN).odb))
$(eval $(call layout_stage,detail_place,build/scan_chains/$(DESIGN).odb))

build/scan_chains/$(DESIGN).v build/scan_chains/scan_chains.txt: build/scan_chains/$(DESIGN).odb
build/detail_place/$(DESIGN).v build/detail_place/$(DESIGN).def: build/detail_place/$(DESIGN).odb

floorplan: build/pdn/$(DESIGN).odb

# Bump sources of the power check
# The sign-off configuration holds a copy of the generated points, which must match the grid.
build/pdn/bump_sources.sum: build/pdn/$(DESIGN).odb flow/bump_sources.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

build/pdn/bump_sources.toml: build/pdn/bump_sources.sum
	@echo "Bump sources of the power grid"
	$(LAYOUT) flow/bump_sources.tcl > build/pdn/bump_sources.log 2>&1 || { tail -20 build/pdn/bump_sources.log; exit 1; }

bump-sources: build/pdn/bump_sources.toml
	@python3 -c 'import sys; sys.exit(open(sys.argv[1]).read() not in open(sys.argv[2]).read())' \
	  build/pdn/bump_sources.toml signoff/$(DESIGN).toml || \
	  { echo "Bump sources: signoff/$(DESIGN).toml does not hold build/pdn/bump_sources.toml"; exit 1; }
	@echo "Bump sources: signoff/$(DESIGN).toml matches the grid"


# Clock tree, routing and the timing ECO, each timed at both corners
$(eval $(call layout_stage,cts,build/detail_place/$(DESIGN).odb flow/open_corners.tcl))
$(eval $(call layout_stage,route,build/cts/$(DESIGN).odb flow/open_corners.tcl))
$(eval $(call layout_stage,eco,build/route/$(DESIGN).odb flow/open_corners.tcl))

build/route/$(DESIGN).v build/route/$(DESIGN).def: build/route/$(DESIGN).odb
build/eco/$(DESIGN).v build/eco/$(DESIGN).def: build/eco/$(DESIGN).odb

cts: build/cts/$(DESIGN).odb
route: build/route/$(DESIGN).odb
eco: build/eco/$(DESIGN).odb

# GDS of the final layout, merged with the standard cells' drawn layouts
build/eco/gds.sum: build/eco/$(DESIGN).def flow/gds.py FORCE
	$(stamp)

build/eco/$(DESIGN).gds: build/eco/gds.sum
	@echo "GDS of the eco stage"
	GDS_STAGE=eco klayout -zz -r flow/gds.py > build/eco/gds.log 2>&1 || { tail -30 build/eco/gds.log; exit 1; }

gds: build/eco/$(DESIGN).gds

# Final layout, on which the own checks run and from which the views are written
# It is the repair layout; release 1.2's own layout is build/eco.
FINAL = eco4/final
FINAL_CHAINS = build/eco4/scan/scan_chains.txt

# Routed timing by mode, from the router's own extraction, each corner in a session of its own
define timing_report
build/$(FINAL)/timing_$(1).sum: build/$(FINAL)/$(DESIGN).odb flow/report_route.tcl flow/open_corner.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(FINAL)/timing_$(1).txt: build/$(FINAL)/timing_$(1).sum
	@echo "Timing of the routed design in $(1)"
	for corner in slow fast; do \
	  REPORT_STAGE=$(FINAL) MODE=$(1) REPORT_CORNER=$$$$corner $$(LAYOUT) flow/report_route.tcl \
	    > build/$(FINAL)/timing_$(1)_$$$$corner.log 2>&1 || { tail -30 build/$(FINAL)/timing_$(1)_$$$$corner.log; exit 1; }; \
	done
	cat build/$(FINAL)/timing_$(1)_slow.txt build/$(FINAL)/timing_$(1)_fast.txt > $$@
	@cat $$@
endef

$(eval $(call timing_report,func))
$(eval $(call timing_report,shift))

timing: build/$(FINAL)/timing_func.txt build/$(FINAL)/timing_shift.txt

# Targets that sign-off does not measure: clock insertion and skew, SLVT share and hold buffers
# The script fails on a missed target, so the file stands only when every target is met.
define targets_stage
build/$(1)/targets.sum: build/$(1)/$(DESIGN).odb flow/measure_targets.tcl flow/open_corners.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(1)/targets.txt: build/$(1)/targets.sum
	@echo "Targets of $(1)"
	MEASURE_STAGE=$(1) $$(LAYOUT) flow/measure_targets.tcl > build/$(1)/targets.log 2>&1 || \
	  { grep -E 'limit|Targets:|Error' build/$(1)/targets.log | tail -30; exit 1; }
	@cat $$@
endef

$(eval $(call targets_stage,cts))
$(eval $(call targets_stage,route))
$(eval $(call targets_stage,eco))
$(eval $(call targets_stage,$(FINAL)))

targets: build/$(FINAL)/targets.txt

# Placed design report
build/detail_place/report.sum: build/detail_place/$(DESIGN).odb flow/report_place.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

build/detail_place/report.txt: build/detail_place/report.sum
	@echo "Report of the placed design"
	$(LAYOUT) flow/report_place.tcl > build/detail_place/report.log 2>&1 || { tail -30 build/detail_place/report.log; exit 1; }

place: build/detail_place/report.txt

# Flow gate after global placement
# It holds the placed and stitched design, in both modes, to a constraint on every endpoint and
# a match for every constraint, and to legal macros and connected supplies.
build/scan_chains/gate.sum: build/scan_chains/$(DESIGN).odb flow/check_gate.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

build/scan_chains/gate.txt: build/scan_chains/gate.sum
	@echo "Gate of the flow after global placement"
	@rm -f $@
	@for mode in func shift; do \
	  echo "GATE_MODE=$$mode $(LAYOUT) flow/check_gate.tcl"; \
	  GATE_STAGE=scan_chains GATE_MODE=$$mode $(LAYOUT) flow/check_gate.tcl > build/scan_chains/gate_$$mode.log 2>&1 || \
	    { tail -20 build/scan_chains/gate_$$mode.log; exit 1; }; \
	done
	@cat build/scan_chains/gate_func.txt build/scan_chains/gate_shift.txt > $@
	@cat $@

gate: build/scan_chains/gate.txt

# Floorplan and scan check, on the stitched design of a stage
define check_stage
build/$(1)/check.sum: build/$(1)/$(DESIGN).odb build/floorplan/$(DESIGN).odb build/scan_chains/scan_chains.txt \
  flow/check_floorplan.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(1)/check.txt: build/$(1)/check.sum
	@echo "Floorplan and scan check of $(1)"
	CHECK_STAGE=$(1) $$(LAYOUT) flow/check_floorplan.tcl > build/$(1)/check.log 2>&1 || { cat build/$(1)/check.log; exit 1; }
	@cat $$@
endef

$(eval $(call check_stage,scan_chains))
$(eval $(call check_stage,detail_place))

build/$(FINAL)/check.sum: build/$(FINAL)/$(DESIGN).odb build/floorplan/$(DESIGN).odb $(FINAL_CHAINS) \
  flow/check_floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

build/$(FINAL)/check.txt: build/$(FINAL)/check.sum
	@echo "Floorplan and scan check of the final layout"
	CHECK_STAGE=$(FINAL) CHECK_CHAINS=$(FINAL_CHAINS) $(LAYOUT) flow/check_floorplan.tcl > build/$(FINAL)/check.log 2>&1 || \
	  { cat build/$(FINAL)/check.log; exit 1; }
	@cat $@

check: build/detail_place/check.txt

# Equivalence of a stage's netlist against the RTL
define equiv_stage
build/$(1)/equiv.sum: build/$(1)/$(DESIGN).v build/synth/$(DESIGN).v $(RTL) tools/tools.mk tools/equiv.sh FORCE
	$$(stamp)

build/$(1)/equiv.txt: build/$(1)/equiv.sum
	@echo "Equivalence of $(1) against the RTL"
	$$(EQUIV) $(1) "$(PARAMETERS)" $(RTL)
endef

$(eval $(call equiv_stage,scan_chains))
$(eval $(call equiv_stage,detail_place))

equiv: build/detail_place/equiv.txt

# Layout pictures of the placed and the routed design
define picture_stage
build/$(1)/picture.sum: build/$(1)/$(DESIGN).def flow/picture.tcl flow/settings.tcl tools/tools.mk FORCE
	$$(stamp)

build/$(1)/$(DESIGN).png: build/$(1)/picture.sum
	@echo "Picture of $(1)"
	@rm -f $$@
	PICTURE_STAGE=$(1) $$(PICTURE) flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -30 build/$(1)/picture.log; exit 1; }
	@test -s $$@ || { echo "Picture: no image was written"; tail -5 build/$(1)/picture.log; exit 1; }
endef

$(eval $(call picture_stage,detail_place))
$(eval $(call picture_stage,$(FINAL)))

# Shrink the documents' copies, which must stay small
doc/images/placed.png: build/detail_place/$(DESIGN).png
	@mkdir -p $(@D)
	$(IMAGE) $< -resize 720x -colors 64 $@

doc/images/layout.png: build/$(FINAL)/$(DESIGN).png
	@mkdir -p $(@D)
	$(IMAGE) $< -resize 720x -colors 64 $@

# Spare cells over the final layout
doc/images/spares.png: build/$(FINAL)/$(DESIGN).def build/eco4/spares/clusters.txt flow/spare_picture.py
	@mkdir -p $(@D)
	python3 flow/spare_picture.py --def $< --lef-folder $(PLATFORM_DIR)/lef --clusters build/eco4/spares/clusters.txt \
	  --title "Spare cells of the repair layout" --image $(IMAGE) --output $@

picture: doc/images/placed.png doc/images/layout.png doc/images/spares.png

# Scan shift simulation of the final netlist through all sixteen chains
SCAN_SHIFT = tests/scan/scan_shift.tcl tests/scan/scan_tb.sv tests/scan/scan_cells.v tools/scan_sim.sh

build/$(FINAL)/scan_shift.sum: build/$(FINAL)/$(DESIGN).v $(FINAL_CHAINS) $(SCAN_SHIFT) FORCE
	$(stamp)

build/$(FINAL)/scan_shift/scan_shift.txt: build/$(FINAL)/scan_shift.sum
	@echo "Scan shift simulation of the final netlist"
	@rm -rf build/$(FINAL)/scan_shift
	SCAN_SIM='$(SCAN_SIM)' tclsh tests/scan/scan_shift.tcl build/$(FINAL)/$(DESIGN).v $(FINAL_CHAINS) \
	  build/$(FINAL)/scan_shift > build/$(FINAL)/scan_shift.log 2>&1 || { tail -20 build/$(FINAL)/scan_shift.log; exit 1; }
	@tail -1 build/$(FINAL)/scan_shift.log

scan-shift: build/$(FINAL)/scan_shift/scan_shift.txt

# Static drop of each shift stagger window, from the toggle rates of the scan shift simulation
build/$(FINAL)/shift_ir.sum: build/$(FINAL)/$(DESIGN).def build/$(FINAL)/scan_shift/scan_shift.txt flow/shift_ir.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

build/$(FINAL)/shift_ir/shift_ir.txt: build/$(FINAL)/shift_ir.sum
	@echo "Shift window drop of the final layout"
	IR_DEF=build/$(FINAL)/$(DESIGN).def IR_SCAN=build/$(FINAL)/scan_shift/scan_shift.txt IR_OUTPUT=build/$(FINAL)/shift_ir \
	  $(LAYOUT) flow/shift_ir.tcl > build/$(FINAL)/shift_ir.log 2>&1 || \
	  { grep -E '^Shift IR|Error' build/$(FINAL)/shift_ir.log | tail -20; exit 1; }
	@grep -E '^group|^result' $@

shift-ir: build/$(FINAL)/shift_ir/shift_ir.txt

# Hand-off views of the routed block
# Each timing model is written from constraints without the ports' driving cells, in a session of
# its own for its mode and corner, and read back alone in another. The IR maps come from make
# shift-ir and from the full sign-off of the repair level.
VIEWS = build/views
VIEW_CHECKS = $(foreach mode,func shift,$(foreach corner,SS FF,$(VIEWS)/check_$(mode)_$(corner).txt))
VIEW_SHIFT_MAPS = $(foreach group,0 1 2 3,$(foreach net,VDD VSS,$(VIEWS)/ir/shift_window$(group)_$(net).csv))
VIEW_FUNC_MAPS = $(VIEWS)/ir/func_VDD.csv $(VIEWS)/ir/func_VSS.csv

# Constraints by mode
# The timer writes each mode's SDC with every reference resolved, and a session that loads only the
# netlist, parasitics and libraries reads it back, failing on a sourced file or a name that matches nothing.
define sdc_view
$(VIEWS)/sdc_$(1).sum: build/$(FINAL)/$(DESIGN).odb $(VIEWS)/$(DESIGN).spef constraints/$(DESIGN).$(1).sdc flow/views.tcl \
  $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(VIEWS)/$(DESIGN).$(1).sdc: $(VIEWS)/sdc_$(1).sum
	@echo "Views: constraints of $(1)"
	VIEW_DB=build/$(FINAL)/$(DESIGN).odb VIEW=sdc VIEW_MODE=$(1) VIEWS=$(VIEWS) $$(LAYOUT) flow/views.tcl > $(VIEWS)/sdc_$(1).log 2>&1 || \
	  { tail -30 $(VIEWS)/sdc_$(1).log; exit 1; }
	@grep '^Views: wrote' $(VIEWS)/sdc_$(1).log

$(VIEWS)/check_sdc_$(1).sum: $(VIEWS)/$(DESIGN).$(1).sdc $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef flow/views.tcl \
  $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(VIEWS)/check_sdc_$(1).txt: $(VIEWS)/check_sdc_$(1).sum
	@echo "Views: constraints of $(1) read back with the views alone"
	VIEW_DB=build/$(FINAL)/$(DESIGN).odb VIEW=sdc_check VIEW_MODE=$(1) VIEWS=$(VIEWS) $$(LAYOUT) flow/views.tcl > $(VIEWS)/check_sdc_$(1).log 2>&1 || \
	  { tail -30 $(VIEWS)/check_sdc_$(1).log; exit 1; }
endef

$(foreach mode,func shift,$(eval $(call sdc_view,$(mode))))
VIEW_CHECKS += $(VIEWS)/check_sdc_func.txt $(VIEWS)/check_sdc_shift.txt

$(VIEWS)/abstract.sum: build/$(FINAL)/$(DESIGN).odb flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/abstract.sum
	@echo "Views: abstract and parasitics"
	VIEW_DB=build/$(FINAL)/$(DESIGN).odb VIEW=abstract $(LAYOUT) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -30 $(VIEWS)/abstract.log; exit 1; }

$(VIEWS)/$(DESIGN).spef: $(VIEWS)/$(DESIGN).lef

define timing_view
$(VIEWS)/$(1)_$(2).sum: build/$(FINAL)/$(DESIGN).odb $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).$(1).sdc flow/views.tcl \
  $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(VIEWS)/$(DESIGN).$(1).$(2).lib: $(VIEWS)/$(1)_$(2).sum
	@echo "Views: timing model of $(1) at $(2)"
	VIEW_DB=build/$(FINAL)/$(DESIGN).odb VIEW=model VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(LAYOUT) flow/views.tcl > $(VIEWS)/$(1)_$(2).log 2>&1 || \
	  { tail -30 $(VIEWS)/$(1)_$(2).log; exit 1; }
	@grep '^Views: $(1) $(2)' $(VIEWS)/$(1)_$(2).log

$(VIEWS)/check_$(1)_$(2).sum: $(VIEWS)/$(DESIGN).$(1).$(2).lib $(VIEWS)/$(DESIGN).lef flow/views.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(VIEWS)/check_$(1)_$(2).txt: $(VIEWS)/check_$(1)_$(2).sum
	@echo "Views: model of $(1) at $(2) read back"
	VIEW_DB=build/$(FINAL)/$(DESIGN).odb VIEW=check VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(LAYOUT) flow/views.tcl > $(VIEWS)/check_$(1)_$(2).log 2>&1 || \
	  { tail -30 $(VIEWS)/check_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call timing_view,$(mode),$(corner)))))

# Copies of the routed design and the scan description
$(VIEWS)/$(DESIGN).v: build/$(FINAL)/$(DESIGN).v
$(VIEWS)/$(DESIGN).gds: build/$(FINAL)/$(DESIGN).gds
$(VIEWS)/scan/scan_chains.txt: $(FINAL_CHAINS)
$(VIEWS)/scan/scan_report.txt: build/eco4/scan/scan_report.txt
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds $(VIEWS)/scan/scan_chains.txt $(VIEWS)/scan/scan_report.txt:
	@mkdir -p $(@D)
	cp $< $@

build/eco4/scan/scan_report.txt: build/eco4/scan/$(DESIGN).odb

# Chain description, traced in the routed database and held to the chain list
$(VIEWS)/scan/chains.sum: build/$(FINAL)/$(DESIGN).odb $(FINAL_CHAINS) flow/chain_description.tcl \
  $(LAYOUT_COMMON) FORCE
	$(stamp)

$(VIEWS)/scan/chains.txt: $(VIEWS)/scan/chains.sum
	@echo "Views: scan chain description"
	CHAIN_DB=build/$(FINAL)/$(DESIGN).odb CHAIN_LIST=$(FINAL_CHAINS) CHAIN_OUTPUT=$(VIEWS)/scan $(LAYOUT) flow/chain_description.tcl > $(VIEWS)/scan/chains.log 2>&1 || \
	  { grep -E '^Chains FAIL|Error' $(VIEWS)/scan/chains.log | tail -20; exit 1; }
	@tail -1 $(VIEWS)/scan/chains.log

$(VIEWS)/scan/chains.csv $(VIEWS)/scan/chain_flops.csv: $(VIEWS)/scan/chains.txt
	@test -s $@ || { echo "Views: $@ is missing, the chain description did not write it"; exit 1; }

views: $(VIEWS)/scan/chains.txt $(VIEWS)/scan/chains.csv $(VIEWS)/scan/chain_flops.csv

# IR maps of both workloads
# A missing map stops the views. No rule rebuilds the func maps, which only the full sign-off of the repair level writes.
build/$(FINAL)/shift_ir/window%.csv: | build/$(FINAL)/shift_ir/shift_ir.txt
	@test -s $@ || { echo "Views: shift IR map $@ is missing, make shift-ir writes it"; exit 1; }

build/signoff_eco4/ir/%.voltage.csv:
	@echo "Views: func IR map $@ is missing, the full sign-off of the repair level (make signoff) writes it"; exit 1

$(VIEWS)/ir/shift_%.csv: build/$(FINAL)/shift_ir/%.csv build/$(FINAL)/shift_ir/shift_ir.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ir/func_%.csv: build/signoff_eco4/ir/%.voltage.csv
	@mkdir -p $(@D)
	cp $< $@

# Pictures of the IR maps for the documents
# The shift pictures show the window with the largest drop on either rail.
IR_PICTURE = python3 flow/ir_picture.py --def build/$(FINAL)/$(DESIGN).def --lef-folder $(PLATFORM_DIR)/lef --image $(IMAGE)
IR_PICTURES = $(foreach net,VDD VSS,doc/images/ir_func_$(net).png doc/images/ir_shift_$(net).png)

doc/images/ir_func_%.png: build/signoff_eco4/ir/%.voltage.csv build/signoff_eco4/report.json flow/ir_picture.py
	$(IR_PICTURE) --map $< --net $* --record build/signoff_eco4/report.json --title "func workload, full sign-off of the repair level" --output $@

doc/images/ir_shift_%.png: build/$(FINAL)/shift_ir/shift_ir.txt flow/ir_picture.py
	@group=$$(awk '$$1 == "group" && $$4 == "drop_mv" && $$9 > worst { worst = $$9; group = $$2 } END { print group }' $<); \
	test -n "$$group" || { echo "IR picture: $< names no window"; exit 1; }; \
	echo "IR picture: shift window $$group"; \
	$(IR_PICTURE) --map build/$(FINAL)/shift_ir/window$${group}_$*.csv --net $* --record build/$(FINAL)/shift_ir.sum \
	  --title "shift window $$group, make shift-ir" --output $@

.PHONY: ir-pictures
ir-pictures: $(IR_PICTURES)

views: $(VIEW_CHECKS) $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN).gds $(VIEWS)/scan/scan_chains.txt $(VIEWS)/scan/scan_report.txt $(VIEW_SHIFT_MAPS) $(VIEW_FUNC_MAPS)
	@cat $(VIEW_CHECKS)
	@echo "Views: written under $(VIEWS)"

# Abstract of release 1.2, which the repair layout must keep
build/views_release12/abstract.sum: build/eco/$(DESIGN).odb flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

build/views_release12/$(DESIGN).lef: build/views_release12/abstract.sum
	@echo "Views: abstract of release 1.2"
	VIEW_DB=build/eco/$(DESIGN).odb VIEW=abstract VIEWS=build/views_release12 $(LAYOUT) flow/views.tcl > build/views_release12/abstract.log 2>&1 || \
	  { tail -30 build/views_release12/abstract.log; exit 1; }

lef-check: $(VIEWS)/$(DESIGN).lef build/views_release12/$(DESIGN).lef
	@cmp $(VIEWS)/$(DESIGN).lef build/views_release12/$(DESIGN).lef && echo "Views: the repair layout's LEF equals release 1.2's"

# Four-state simulation of every bench run, which fails on an unknown control output after reset
four-state: build/eco4/src/applied.txt
	$(MAKE) -C build/eco4/src -f $(CURDIR)/tools/sim.mk sim SIM_BUILD=$(CURDIR)/build/eco4/four_state

# Survivors of the mutant draw applied by hand to copies of the RTL, each run through every bench
# run, and the proof for survivor 15 (runs/mutants.rst); the summary is build/survivors/summary.txt
survivors: | build/.exists
	SURVIVOR_PROOF='$(SURVIVOR_PROOF)' tests/survivors/run.sh

# Early sign-off on the placed design
early: build/detail_place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early build/detail_place/$(DESIGN).def --out build/signoff_early

# Full sign-off
# It rebuilds every stage that is out of date, from synthesis to the GDS of release 1.2 and of the
# repair layout, checks that the netlist, DEF and GDS of release 1.2 are byte for byte those of its
# release, runs the sign-off command on both levels side by side, then the project's own checks on
# the repair layout, and writes the hand-off views. Every check runs even if one before it fails,
# and only SIGNOFF PASS at both levels counts as a pass.
# A release passes SIGNOFF_ARGS=--release, whose bars allow nothing open.
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=

signoff: build/eco/$(DESIGN).gds build/eco/$(DESIGN).def build/synth/$(DESIGN).v build/$(FINAL)/$(DESIGN).gds \
  build/$(FINAL)/$(DESIGN).def build/$(FINAL)/$(DESIGN).v
	@status=0; \
	echo "Release 1.2 rebuilt byte for byte"; \
	sha256sum -c eco/dispatch_stalls/start.sha256 || status=1; \
	echo "Sign-off of $(DESIGN) and $(DESIGN)_eco4"; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff_full > build/signoff_full.log 2>&1 & \
	signoff run signoff/$(DESIGN)_eco4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff_eco4 > build/signoff_eco4.log 2>&1; \
	wait; \
	for log in build/signoff_full.log build/signoff_eco4.log; do \
	  grep -E '^(FAIL|ERROR)' $$log; tail -1 $$log; \
	  grep -q '^SIGNOFF PASS' $$log || status=1; \
	done; \
	echo "Hold at FF with wires at 80%"; \
	$(MAKE) --no-print-directory min-rc-hold || status=1; \
	echo "Targets that sign-off does not measure"; \
	$(MAKE) --no-print-directory build/$(FINAL)/targets.txt || status=1; \
	echo "Bump sources of the power check"; \
	$(MAKE) --no-print-directory bump-sources || status=1; \
	echo "Floorplan, utilization and chain balance"; \
	$(MAKE) --no-print-directory build/$(FINAL)/check.txt || status=1; \
	echo "Scan shift simulation"; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	echo "Static drop of the shift windows"; \
	$(MAKE) --no-print-directory shift-ir || status=1; \
	echo "Four-state simulation"; \
	$(MAKE) --no-print-directory four-state || status=1; \
	echo "Hand-off views"; \
	$(MAKE) --no-print-directory views lef-check || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

# Repair release: every patch on a copy of the sources, laid out anew
# The patches of the dispatch stall counter, the abort disable bit and the fault repair go onto a
# copy of the RTL, model and testbench under build/eco4/src, never rtl/, model/ or tb/, so the
# stages above still build release 1.2.
REPAIR = eco/fault_repair
REPAIR_PATCHES = $(foreach folder,eco/dispatch_stalls eco/abort_disable $(REPAIR),$(folder)/rtl.patch $(folder)/model.patch $(folder)/tb.patch)

build/eco4/src.sum: $(RTL) $(wildcard tb/* model/* models/*) $(REPAIR_PATCHES) FORCE | build/.exists
	$(stamp)

build/eco4/src/applied.txt: build/eco4/src.sum
	@echo "Repair: patched sources"
	@rm -rf build/eco4/src
	@mkdir -p build/eco4/src
	cp -r rtl model tb models build/eco4/src/
	@for patch in $(REPAIR_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d build/eco4/src < $$patch || { echo "Repair: $$patch does not apply"; exit 1; }; \
	done
	@cat $(REPAIR_PATCHES) | sha256sum > $@

repair-sources: build/eco4/src/applied.txt

# Layout of the patched sources
# The stages of release 1.2 run again in a tree whose sources are the patched copy and whose build
# folder is build/eco4/run, so every script reads and writes the same paths as for release 1.2.
REPAIR_RUN = build/eco4/run

build/eco4/tree/Makefile: | build/.exists
	@mkdir -p $(@D)
	for item in Makefile tools flow constraints; do ln -sfn $(CURDIR)/$$item $(@D)/$$item; done
	for item in rtl model tb models; do ln -sfn ../src/$$item $(@D)/$$item; done

# Release 1.2's pins, which the layout keeps
build/eco4/pins.sum: build/eco/$(DESIGN).def flow/pins_from_def.py FORCE | build/.exists
	$(stamp)

build/eco4/pins.tcl: build/eco4/pins.sum
	python3 flow/pins_from_def.py build/eco/$(DESIGN).def $@

repair-layout: build/eco4/src/applied.txt build/eco4/tree/Makefile build/eco4/pins.tcl
	@echo "Repair: layout stages of the patched sources in $(REPAIR_RUN)"
	$(MAKE) --no-print-directory -C build/eco4/tree gds BUILD_CACHE=$(CURDIR)/$(REPAIR_RUN) PIN_SOURCE=$(CURDIR)/build/eco4/pins.tcl

$(REPAIR_RUN)/synth/$(DESIGN).v $(REPAIR_RUN)/eco/$(DESIGN).odb $(REPAIR_RUN)/scan_chains/scan_chains.txt: repair-layout ;

# Spare cells on the routed layout
# A stage runs flow/spare_SCRIPT.tcl, which reads build/eco4/PREVIOUS/ and writes build/eco4/STAGE/.
SPARE_ENV = SPARE_START=$(REPAIR_RUN)/eco SPARE_FOLDER=build/eco4 SPARE_CHAINS=$(REPAIR_RUN)/scan_chains/scan_chains.txt

define spare_stage
build/eco4/$(1)/inputs.sum: $(3) flow/spare_$(2).tcl flow/spare_cells.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/eco4/$(1)/$(DESIGN).odb: build/eco4/$(1)/inputs.sum
	@echo "Spare stage $(1)"
	$(SPARE_ENV) $$(LAYOUT) flow/spare_$(2).tcl > build/eco4/$(1)/log.txt 2>&1 || { tail -30 build/eco4/$(1)/log.txt; exit 1; }
	@grep -E '^(ECO|Scan ECO):' build/eco4/$(1)/log.txt | grep -v -E ' joins | goes into '
endef

$(eval $(call spare_stage,spares,clusters,$(REPAIR_RUN)/eco/$(DESIGN).odb))
$(eval $(call spare_stage,scan,scan,build/eco4/spares/$(DESIGN).odb $(REPAIR_RUN)/scan_chains/scan_chains.txt))
$(eval $(call spare_stage,route,route,build/eco4/scan/$(DESIGN).odb flow/open_corners.tcl))

build/eco4/spares/clusters.txt build/eco4/spares/spares.txt: build/eco4/spares/$(DESIGN).odb
build/eco4/scan/scan_chains.txt: build/eco4/scan/$(DESIGN).odb

# Timing repair on sign-off's extraction and on its wires at 80%
# Each round extracts the layout before it by the sign-off command, and times hold at FF on that
# extraction with every wire scaled to 80%. Unless sign-off's timing and electrical checks pass and
# the scaled hold is at least 0.5 ps in both modes, the round repairs on both extractions and
# routes again. The first layout that passes becomes the final one.
REPAIR_ROUNDS ?= 4
REPAIR_MIN_RC_FLOOR = 0.5

build/eco4/final/inputs.sum: build/eco4/route/$(DESIGN).odb flow/spare_repair.tcl flow/spare_final.tcl flow/spare_cells.tcl \
  flow/scale_spef.py flow/min_rc_hold.tcl flow/open_corner.tcl signoff/$(DESIGN)_eco4.toml $(LAYOUT_COMMON) FORCE
	$(stamp)

build/eco4/final/$(DESIGN).odb: build/eco4/final/inputs.sum
	@last=route; round=0; \
	while :; do \
	  echo "Repair: sign-off extraction and timing of $$last"; \
	  extract=build/eco4/extract$$round; \
	  rm -rf $$extract; \
	  signoff run signoff/$(DESIGN)_eco4.toml -D layout=$$last --only parasitics,slack,electrical -j $(SIGNOFF_JOBS) \
	    --out $$extract > $$extract.log 2>&1; \
	  grep -E '^(PASS|FAIL)  (parasitics|slack|electrical)' $$extract.log; \
	  grep -q '^PASS  parasitics' $$extract.log || { echo "Repair: extraction of $$last failed"; exit 1; }; \
	  python3 flow/scale_spef.py $$extract/parasitics/FF.spef $$extract/min_rc.spef --scale 0.8 || exit 1; \
	  min_rc=pass; \
	  for mode in func shift; do \
	    rm -f $$extract/min_rc.$$mode.txt; \
	    MIN_RC_DB=build/eco4/$$last/$(DESIGN).odb MIN_RC_SPEF=$$extract/min_rc.spef MIN_RC_OUTPUT=$$extract/min_rc \
	      MIN_RC_MODE=$$mode MIN_RC_FLOOR=$(REPAIR_MIN_RC_FLOOR) $(LAYOUT) flow/min_rc_hold.tcl > $$extract/min_rc.$$mode.log 2>&1 || min_rc=fail; \
	    test -s $$extract/min_rc.$$mode.txt || { tail -20 $$extract/min_rc.$$mode.log; exit 1; }; \
	    cat $$extract/min_rc.$$mode.txt; \
	  done; \
	  if grep -q '^PASS  slack' $$extract.log && grep -q '^PASS  electrical' $$extract.log && [ $$min_rc = pass ]; then break; fi; \
	  round=$$((round + 1)); \
	  if [ $$round -gt $(REPAIR_ROUNDS) ]; then echo "Repair: timing, electrical or scaled hold still fail after $(REPAIR_ROUNDS) rounds"; exit 1; fi; \
	  echo "Spare stage repair$$round"; \
	  mkdir -p build/eco4/repair$$round; \
	  SPARE_ROUND=$$round $(SPARE_ENV) $(LAYOUT) flow/spare_repair.tcl > build/eco4/repair$$round/log.txt 2>&1 || \
	    { tail -30 build/eco4/repair$$round/log.txt; exit 1; }; \
	  grep -E '^ECO:' build/eco4/repair$$round/log.txt; \
	  last=repair$$round; \
	done; \
	SPARE_LAST=$$last $(SPARE_ENV) $(LAYOUT) flow/spare_final.tcl > build/eco4/final/log.txt 2>&1 || { tail -30 build/eco4/final/log.txt; exit 1; }; \
	echo build/eco4/extract$$round > build/eco4/final/extraction.txt; \
	grep -E '^ECO:' build/eco4/final/log.txt

build/eco4/final/extraction.txt build/eco4/final/$(DESIGN).v build/eco4/final/$(DESIGN).def: build/eco4/final/$(DESIGN).odb

build/eco4/final/gds.sum: build/eco4/final/$(DESIGN).def flow/gds.py FORCE
	$(stamp)

build/eco4/final/$(DESIGN).gds: build/eco4/final/gds.sum
	@echo "Repair: GDS of the final layout"
	GDS_STAGE=eco4/final klayout -zz -r flow/gds.py > build/eco4/final/gds.log 2>&1 || { tail -30 build/eco4/final/gds.log; exit 1; }

repair: build/eco4/final/$(DESIGN).gds $(REPAIR_RUN)/synth/$(DESIGN).v
	@$(MAKE) --no-print-directory min-rc-hold

# Router's slack beside sign-off's on the ten worst endpoints of each mode and check
# Each mode is timed at each corner in a session of its own.
define final_checks
build/$(1)/correlation.sum: build/$(1)/$(DESIGN).odb build/$(1)/extraction.txt flow/correlation.py \
  flow/correlation.tcl flow/open_corner.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(1)/correlation.rst: build/$(1)/correlation.sum
	@echo "ECO: router against sign-off on the worst paths"
	python3 flow/correlation.py endpoints --timing $$$$(cat build/$(1)/extraction.txt)/timing \
	  --endpoints build/$(1)/correlation_endpoints.txt
	@rm -f build/$(1)/correlation_router.txt
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$$$${run%:*}; corner=$$$${run#*:}; \
	  CORRELATION_DB=build/$(1)/$(DESIGN).odb CORRELATION_ENDPOINTS=build/$(1)/correlation_endpoints.txt \
	    CORRELATION_MODE=$$$$mode CORRELATION_CORNER=$$$$corner CORRELATION_OUTPUT=build/$(1)/correlation_$$$$mode.$$$$corner.txt \
	    $$(LAYOUT) flow/correlation.tcl > build/$(1)/correlation_$$$$mode.$$$$corner.log 2>&1 || \
	    { tail -20 build/$(1)/correlation_$$$$mode.$$$$corner.log; exit 1; }; \
	  cat build/$(1)/correlation_$$$$mode.$$$$corner.txt >> build/$(1)/correlation_router.txt; \
	done
	python3 flow/correlation.py table --timing $$$$(cat build/$(1)/extraction.txt)/timing \
	  --endpoints build/$(1)/correlation_endpoints.txt --router build/$(1)/correlation_router.txt --output $$@

# Hold at FF with sign-off's wires scaled to 80%, an estimate of minimum-RC wires
# Each mode is timed in a session of its own, with the fast corner alone, and fails below 0 ps.
build/$(1)/min_rc.sum: build/$(1)/$(DESIGN).odb build/$(1)/extraction.txt flow/scale_spef.py \
  flow/min_rc_hold.tcl flow/open_corner.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(1)/min_rc.txt: build/$(1)/min_rc.sum
	@echo "ECO: hold at FF with minimum-RC wires, an estimate"
	python3 flow/scale_spef.py $$$$(cat build/$(1)/extraction.txt)/parasitics/FF.spef build/$(1)/min_rc.spef --scale 0.8
	for mode in func shift; do \
	  MIN_RC_DB=build/$(1)/$(DESIGN).odb MIN_RC_SPEF=build/$(1)/min_rc.spef MIN_RC_OUTPUT=build/$(1)/min_rc \
	    MIN_RC_MODE=$$$$mode $$(LAYOUT) flow/min_rc_hold.tcl > build/$(1)/min_rc.$$$$mode.log 2>&1 || \
	    { tail -20 build/$(1)/min_rc.$$$$mode.log; exit 1; }; \
	done
	cat build/$(1)/min_rc.func.txt build/$(1)/min_rc.shift.txt > $$@
	@cat $$@
endef

$(eval $(call final_checks,eco4/final))

correlation: build/$(FINAL)/correlation.rst
min-rc-hold: build/$(FINAL)/min_rc.txt

# Flow of continuous integration
# It stops after global placement and the scan stitch, and holds that design to the gate, the
# floorplan and scan check and the equivalence check.
ci-flow: build/scan_chains/gate.txt build/scan_chains/check.txt build/scan_chains/equiv.txt

# Continuous integration
# Sign-off's source checks with coverage and mutants, side by side on release 1.2's sources and on
# the patched copy of the repair release; the flow through global placement with its gate,
# floorplan check and equivalence, then detailed placement and the early sign-off of its
# constraints and taps; and the early sign-off of the repair level's constraints on its synthesized
# netlist.
ci: | build/.exists
	@echo "CI: patched sources of the repair release"
	$(MAKE) repair-sources
	@echo "CI: sign-off of the sources and the bench, release 1.2 and the repair release"
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci > build/signoff_ci.log 2>&1 & \
	first=$$!; \
	signoff run signoff/$(DESIGN)_eco4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci_eco4 \
	  > build/signoff_ci_eco4.log 2>&1 || status=1; \
	wait $$first || status=1; \
	cat build/signoff_ci.log build/signoff_ci_eco4.log; \
	exit $$status
	@echo "CI: flow through global placement"
	$(MAKE) ci-flow
	@echo "CI: detailed placement and early sign-off"
	$(MAKE) place
	$(MAKE) early
	@echo "CI: early sign-off of the repair level on its synthesized netlist"
	$(MAKE) build/eco4/tree/Makefile
	$(MAKE) -C build/eco4/tree synth BUILD_CACHE=$(CURDIR)/$(REPAIR_RUN)
	signoff run signoff/$(DESIGN)_eco4.toml --early $(REPAIR_RUN)/synth/$(DESIGN).v --out build/signoff_early_eco4
	@echo "CI: passed"

clean:
	rm -rf build/synth build/floorplan build/tapcell build/pdn build/scan_swap build/global_place \
	  build/scan_chains build/detail_place build/cts build/route build/eco build/views build/signoff_early build/signoff_full \
	  build/eco4 build/signoff_eco4 build/views_release12

FORCE:
