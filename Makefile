# Lugoj-TOFH build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.DEFAULT_GOAL := place

CORE_BUILD ?= build/tofh_core
CORE_SYNTH ?= $(CORE_BUILD)/synth
CORE_SDC ?= constraints/tofh_core.func.sdc
CORE_NETLIST := $(CORE_SYNTH)/tofh_core.v
CORE_CONSTRAINTS := $(CORE_SDC) constraints/tofh_core.common.sdc
CORE_FLOW := flow/tofh_core
CORE_SETUP := $(CORE_FLOW)/setup.tcl $(CORE_FLOW)/settings.tcl flow/common/kit.tcl flow/common/stage.tcl

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-bad early FORCE

# Layout stages
# Each stage reads the database of the one before. Its stamp holds the
# checksums of its inputs and the tool's version, and is rewritten only
# when they change, so a fresh checkout beside a kept build folder reruns
# nothing.
define content_stamp
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the place-and-route command"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(PNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	FLOW_BUILD=$(CORE_BUILD) FLOW_NETLIST=$(CORE_NETLIST) FLOW_SDC=$(CORE_SDC) \
	    $(PNR) -exit -no_init $(CORE_FLOW)/$(1).tcl 2>&1 | tee $(CORE_BUILD)/$(1)/$(1).log
endef

floorplan: $(CORE_BUILD)/floorplan/floorplan.odb
pdn: $(CORE_BUILD)/pdn/pdn.odb
place: $(CORE_BUILD)/place/placed.odb

$(CORE_BUILD)/floorplan/inputs.sha: $(CORE_NETLIST) $(CORE_FLOW)/floorplan.tcl flow/common/scan.tcl \
    $(CORE_SETUP) FORCE
	$(content_stamp)

$(CORE_BUILD)/floorplan/floorplan.odb $(CORE_BUILD)/floorplan/floorplan.def &: \
    $(CORE_BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan)

$(CORE_BUILD)/pdn/inputs.sha: $(CORE_BUILD)/floorplan/floorplan.odb $(CORE_FLOW)/pdn.tcl $(CORE_SETUP) FORCE
	$(content_stamp)

$(CORE_BUILD)/pdn/pdn.odb $(CORE_BUILD)/pdn/pdn.def &: $(CORE_BUILD)/pdn/inputs.sha
	$(call run_stage,pdn)

$(CORE_BUILD)/place/inputs.sha: $(CORE_BUILD)/pdn/pdn.odb $(CORE_FLOW)/place.tcl flow/common/scan.tcl \
    $(CORE_CONSTRAINTS) $(CORE_SETUP) FORCE
	$(content_stamp)

$(CORE_BUILD)/place/placed.odb $(CORE_BUILD)/place/placed.def &: $(CORE_BUILD)/place/inputs.sha
	$(call run_stage,place)

FORCE:

# Picture
picture: runs/tofh_core_placed.png

runs/tofh_core_placed.png: $(CORE_BUILD)/place/placed.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_SETTINGS=$(CORE_FLOW)/settings.tcl PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl > $(CORE_BUILD)/place/picture.log 2>&1

# Floorplan and scan targets
check-floorplan: $(CORE_BUILD)/place/placed.def
	python3 scripts/check_floorplan.py $< --settings $(CORE_FLOW)/settings.tcl

# The check must reject a bank turned by 90 degrees.
check-floorplan-bad:
	@mkdir -p $(CORE_BUILD)/checks
	@python3 scripts/check_floorplan.py tests/cases/macro_r90.def --settings $(CORE_FLOW)/settings.tcl \
	    --chains-not-stitched > $(CORE_BUILD)/checks/macro_r90.txt; status=$$?; \
	cat $(CORE_BUILD)/checks/macro_r90.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .* orientation R90' $(CORE_BUILD)/checks/macro_r90.txt; then \
	    echo "check-floorplan-bad: the check did not reject the turned bank"; exit 1; \
	fi; \
	echo "check-floorplan-bad: the turned bank was rejected"

# Constraints and taps on the placed core
early: $(CORE_BUILD)/place/placed.def
	signoff run signoff/tofh_core.toml --early $<
