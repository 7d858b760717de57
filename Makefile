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

.PHONY: all synth floorplan place equiv check picture early ci-flow ci gate clean FORCE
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

# Layout stages, each on the checkpoint of the one before
# A stage runs flow/STAGE.tcl, which reads build/PREVIOUS/ and writes build/STAGE/.
define layout_stage
build/$(1)/inputs.sum: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

build/$(1)/$(DESIGN).odb: build/$(1)/inputs.sum
	@echo "Stage $(1)"
	$$(LAYOUT) flow/$(1).tcl > build/$(1)/log.txt 2>&1 || { tail -30 build/$(1)/log.txt; exit 1; }
endef

$(eval $(call layout_stage,floorplan,build/synth/$(DESIGN).v))
$(eval $(call layout_stage,tapcell,build/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,pdn,build/tapcell/$(DESIGN).odb))
$(eval $(call layout_stage,scan_swap,build/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,global_place,build/scan_swap/$(DESIGN).odb))
$(eval $(call layout_stage,scan_chains,build/global_place/$(DESIGN).odb))
$(eval $(call layout_stage,detail_place,build/scan_chains/$(DESIGN).odb))

build/scan_chains/$(DESIGN).v build/scan_chains/scan_chains.txt: build/scan_chains/$(DESIGN).odb
build/detail_place/$(DESIGN).v build/detail_place/$(DESIGN).def: build/detail_place/$(DESIGN).odb

floorplan: build/pdn/$(DESIGN).odb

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

# Layout picture
build/detail_place/picture.sum: build/detail_place/$(DESIGN).def flow/picture.tcl flow/settings.tcl tools/tools.mk FORCE
	$(stamp)

build/detail_place/$(DESIGN).png: build/detail_place/picture.sum
	@echo "Picture of the placed design"
	@rm -f $@
	$(PICTURE) flow/picture.tcl > build/detail_place/picture.log 2>&1 || { tail -30 build/detail_place/picture.log; exit 1; }
	@test -s $@ || { echo "Picture: no image was written"; tail -5 build/detail_place/picture.log; exit 1; }

# Shrink the documents' copy, which must stay small
doc/images/placed.png: build/detail_place/$(DESIGN).png
	@mkdir -p $(@D)
	$(IMAGE) $< -resize 720x -colors 64 $@

picture: doc/images/placed.png

# Early sign-off on the placed design
early: build/detail_place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early build/detail_place/$(DESIGN).def --out build/signoff_early

# Flow of continuous integration
# It stops after global placement and the scan stitch, and holds that design to the gate, the
# floorplan and scan check and the equivalence check.
ci-flow: build/scan_chains/gate.txt build/scan_chains/check.txt build/scan_chains/equiv.txt

# Continuous integration
# Sign-off's source checks, the flow through global placement with its gate, floorplan check and
# equivalence, then detailed placement and the early sign-off of its constraints and taps.
ci: | build/.exists
	@echo "CI: sign-off of the sources and the bench"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 4 --out build/signoff_ci
	@echo "CI: flow through global placement"
	$(MAKE) ci-flow
	@echo "CI: detailed placement and early sign-off"
	$(MAKE) place
	$(MAKE) early
	@echo "CI: passed"

clean:
	rm -rf build/synth build/floorplan build/tapcell build/pdn build/scan_swap build/global_place \
	  build/scan_chains build/detail_place build/signoff_early

FORCE:
