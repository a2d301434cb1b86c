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
CORE_SHIFT_SDC := constraints/tofh_core.shift.sdc
CORE_MODE_CONSTRAINTS := $(CORE_CONSTRAINTS) $(CORE_SHIFT_SDC)
EXTRACTION_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
PYTHON_EXE ?= python3

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-bad early FORCE
.PHONY: cts route eco eco-bad eco-add-bad final views clock-report clock-report-bad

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

# Arguments: the stage's script, its folder if named otherwise, a suffix of
# the log, and variables of its own.
define run_stage
	FLOW_BUILD=$(CORE_BUILD) FLOW_NETLIST=$(CORE_NETLIST) FLOW_SDC=$(CORE_SDC) \
	    FLOW_SHIFT_SDC=$(CORE_SHIFT_SDC) FLOW_RULES=$(EXTRACTION_RULES) FLOW_HOOKS=$(PNR_HOOKS) $(4) \
	    $(PNR) -exit -no_init $(CORE_FLOW)/$(1).tcl 2>&1 | tee $(CORE_BUILD)/$(or $(2),$(1))/$(1)$(3).log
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

# Clock trees and repair
cts: $(CORE_BUILD)/cts/cts.odb

$(CORE_BUILD)/cts/inputs.sha: $(CORE_BUILD)/place/placed.odb $(CORE_FLOW)/clock.tcl \
    $(CORE_MODE_CONSTRAINTS) $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CORE_BUILD)/cts/cts.odb $(CORE_BUILD)/cts/cts.def &: $(CORE_BUILD)/cts/inputs.sha
	$(call run_stage,clock,cts)

# Routing
route: $(CORE_BUILD)/route/route.odb

$(CORE_BUILD)/route/inputs.sha: $(CORE_BUILD)/cts/cts.odb $(CORE_FLOW)/route.tcl \
    $(CORE_MODE_CONSTRAINTS) $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CORE_BUILD)/route/route.odb $(CORE_BUILD)/route/route.def &: $(CORE_BUILD)/route/inputs.sha
	$(call run_stage,route)

# Named changes and repair on the routed layout
# A functional ECO starts from a finished core instead, named with
# CORE_ECO_START, and the chain file of that core, and writes the new
# chain order beside its database.
CORE_ECO_CHANGES ?= $(CORE_FLOW)/eco_changes.tcl
CORE_ECO_START ?=
CORE_SCAN_CHAINS_START ?=
CORE_SCAN_CHAINS ?= $(CORE_BUILD)/place/scan_chains.txt
ECO_INPUTS := $(or $(CORE_ECO_START),$(CORE_BUILD)/route/route.odb) $(CORE_SCAN_CHAINS_START)
ECO_START := $(if $(CORE_ECO_START),FLOW_ECO_START=$(CORE_ECO_START) FLOW_SCAN_CHAINS=$(CORE_SCAN_CHAINS_START) \
    FLOW_SCAN_CHAINS_OUT=$(CORE_BUILD)/eco/scan_chains.txt)

eco: $(CORE_BUILD)/eco/eco.odb

$(CORE_BUILD)/eco/inputs.sha: $(ECO_INPUTS) $(CORE_FLOW)/eco.tcl $(CORE_FLOW)/eco_cells.tcl flow/common/scan.tcl \
    $(CORE_ECO_CHANGES) $(CORE_MODE_CONSTRAINTS) $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CORE_BUILD)/eco/eco.odb $(CORE_BUILD)/eco/eco.def &: $(CORE_BUILD)/eco/inputs.sha
	$(call run_stage,eco,,,FLOW_ECO_CHANGES=$(CORE_ECO_CHANGES) $(ECO_START))

# The stage must refuse a change list that names a missing instance, and
# stop before it writes a database.
eco-bad: $(CORE_BUILD)/route/route.odb
	@mkdir -p $(CORE_BUILD)/eco
	@$(call run_stage,eco,,_bad,FLOW_ECO_CHANGES=tests/cases/eco_missing_instance.tcl) > /dev/null; status=$$?; \
	grep '^FLOW STOP' $(CORE_BUILD)/eco/eco_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FLOW STOP: ECO: no instance' $(CORE_BUILD)/eco/eco_bad.log; then \
	    echo "eco-bad: the stage took a change list with a missing instance"; exit 1; \
	fi; \
	echo "eco-bad: the change list with a missing instance was refused"

# The stage must refuse an added cell whose pin is to go on a net that
# nothing makes, before it writes a database.
eco-add-bad: $(CORE_BUILD)/route/route.odb
	@mkdir -p $(CORE_BUILD)/eco
	@$(call run_stage,eco,,_add_bad,FLOW_ECO_CHANGES=tests/cases/eco_unknown_net.tcl) > /dev/null; status=$$?; \
	grep '^FLOW STOP' $(CORE_BUILD)/eco/eco_add_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FLOW STOP: ECO: no net eco_missing_net' $(CORE_BUILD)/eco/eco_add_bad.log; then \
	    echo "eco-add-bad: the stage took a connection to a net that nothing makes"; exit 1; \
	fi; \
	echo "eco-add-bad: the connection to a net that nothing makes was refused"

# Fill, netlist, DEF and GDS
CORE_FINAL := $(CORE_BUILD)/final
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CORE_SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CORE_LEFS := $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(CORE_SRAMS),$(KIT_SRAMS)/lef/$(sram).lef)
CORE_CELL_GDS := $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(foreach sram,$(CORE_SRAMS),$(KIT_SRAMS)/gds/$(sram).gds)
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

final: $(CORE_FINAL)/tofh_core.gds

$(CORE_FINAL)/inputs.sha: $(CORE_BUILD)/eco/eco.odb $(CORE_FLOW)/finish.tcl $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CORE_FINAL)/tofh_core.odb $(CORE_FINAL)/tofh_core.def $(CORE_FINAL)/tofh_core.v &: $(CORE_FINAL)/inputs.sha
	$(call run_stage,finish,final)

$(CORE_FINAL)/gds_inputs.sha: $(CORE_FINAL)/tofh_core.def flow/common/gds.py FORCE
	$(content_stamp)

$(CORE_FINAL)/tofh_core.gds: $(CORE_FINAL)/gds_inputs.sha
	$(PYTHON_EXE) flow/common/gds.py --def $(CORE_FINAL)/tofh_core.def --top tofh_core \
	    $(addprefix --lef ,$(CORE_LEFS)) $(addprefix --gds ,$(CORE_CELL_GDS)) --map $(KIT_LAYER_MAP) \
	    --output $@ 2>&1 | tee $(CORE_FINAL)/gds.log

# Views for the chip
# One session for each mode and corner, and one for the abstract
CORE_VIEWS_DIR := $(CORE_BUILD)/views
CORE_VIEWS := $(foreach view,func_slow func_typ func_fast shift_slow shift_fast,$(CORE_VIEWS_DIR)/tofh_core_$(view).lib) \
    $(CORE_VIEWS_DIR)/tofh_core.lef

views: $(CORE_VIEWS)

$(CORE_VIEWS_DIR)/inputs.sha: $(CORE_FINAL)/tofh_core.odb $(CORE_FLOW)/views.tcl \
    $(CORE_MODE_CONSTRAINTS) $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CORE_VIEWS_DIR)/tofh_core_%.lib: $(CORE_VIEWS_DIR)/inputs.sha
	$(call run_stage,views,views,_$*,FLOW_VIEW=$*)

$(CORE_VIEWS_DIR)/tofh_core.lef: $(CORE_VIEWS_DIR)/inputs.sha
	$(call run_stage,views,views,_abstract,FLOW_VIEW=abstract)

# Clock report
# Insertion delay and skew of clk_core per sink group on the finished
# layout, with extracted wires, at both corners.
CORE_REPORTS := $(CORE_BUILD)/reports
CLOCK_WORK := $(CORE_REPORTS)/clock
CLOCK_ARRIVALS := $(CLOCK_WORK)/arrivals_slow.tsv $(CLOCK_WORK)/arrivals_fast.tsv

clock-report: $(CORE_REPORTS)/clock_report.passed

$(CORE_REPORTS)/clock_inputs.sha: $(CORE_FINAL)/tofh_core.odb scripts/clock_arrivals.tcl scripts/clock_report.py \
    $(CORE_CONSTRAINTS) $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CLOCK_ARRIVALS) &: $(CORE_REPORTS)/clock_inputs.sha
	FLOW_HOOKS=$(PNR_HOOKS) python3 scripts/clock_report.py --arrivals-only --timer "$(PNR)" \
	    --database $(CORE_FINAL)/tofh_core.odb --constraints $(CORE_SDC) \
	    --parasitics extraction --rules $(EXTRACTION_RULES) --work $(CLOCK_WORK)

$(CORE_REPORTS)/clock_report.passed: $(CLOCK_ARRIVALS)
	rm -f $@
	python3 scripts/clock_report.py --work $(CLOCK_WORK) --output $(CORE_REPORTS)/clock_report.txt
	touch $@

# The report must fail on a skew limit that no tree meets.
clock-report-bad: $(CLOCK_ARRIVALS)
	@mkdir -p $(CORE_BUILD)/checks
	@python3 scripts/clock_report.py --work $(CLOCK_WORK) --max-skew 0.1 \
	    --output $(CORE_BUILD)/checks/clock_report_skew_0.1.txt > /dev/null; status=$$?; \
	grep '^FAIL' $(CORE_BUILD)/checks/clock_report_skew_0.1.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*skew .* over 0.10 ns' $(CORE_BUILD)/checks/clock_report_skew_0.1.txt; then \
	    echo "clock-report-bad: the report passed a skew limit of 0.1 ns"; exit 1; \
	fi; \
	echo "clock-report-bad: the report failed the skew limit of 0.1 ns"

FORCE:

# Pictures
picture: runs/tofh_core_placed.png runs/tofh_core_routed.png runs/tofh_chip_routed.png

runs/tofh_core_placed.png: $(CORE_BUILD)/place/placed.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_SETTINGS=$(CORE_FLOW)/settings.tcl PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl > $(CORE_BUILD)/place/picture.log 2>&1

runs/tofh_core_routed.png: $(CORE_FINAL)/tofh_core.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_SETTINGS=$(CORE_FLOW)/settings.tcl PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl > $(CORE_FINAL)/picture.log 2>&1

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

# Chip
# The pad ring, the chip's power ring and straps, the routes from the pads
# to the core, and the GDS with seal ring and fill. The core enters as the
# abstract and the layout that its own stages leave. Each stage keeps a
# stamp of its inputs as the core's stages do.
CHIP_FLOW := flow/tofh_chip
CHIP_SETUP := $(CHIP_FLOW)/setup.tcl $(CHIP_FLOW)/settings.tcl flow/common/kit.tcl flow/common/stage.tcl
CHIP_CORE_LEF ?= $(CORE_BUILD)/views/tofh_core.lef
CHIP_CORE_GDS ?= $(CORE_FINAL)/tofh_core.gds
CHIP_FINAL := $(CHIP_BUILD)/final

.PHONY: chip-floorplan chip-pdn chip-pdn-bad chip-route chip-final pad-list

define run_chip_stage
	FLOW_BUILD=$(CHIP_BUILD) FLOW_NETLIST=$(CHIP_NETLIST) CORE_LEF=$(CHIP_CORE_LEF) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -exit -no_init $(CHIP_FLOW)/$(1).tcl 2>&1 | tee $(CHIP_BUILD)/$(2)/$(1).log
endef

chip-floorplan: $(CHIP_BUILD)/floorplan/floorplan.odb
chip-pdn: $(CHIP_BUILD)/pdn/pdn.odb
chip-route: $(CHIP_BUILD)/route/route.odb
chip-final: $(CHIP_FINAL)/tofh_chip.gds

$(CHIP_BUILD)/floorplan/inputs.sha: $(CHIP_NETLIST) $(CHIP_CORE_LEF) $(CHIP_FLOW)/floorplan.tcl $(CHIP_SETUP) FORCE
	$(content_stamp)

$(CHIP_BUILD)/floorplan/floorplan.odb $(CHIP_BUILD)/floorplan/floorplan.def &: $(CHIP_BUILD)/floorplan/inputs.sha
	$(call run_chip_stage,floorplan,floorplan)

$(CHIP_BUILD)/pdn/inputs.sha: $(CHIP_BUILD)/floorplan/floorplan.odb $(CHIP_FLOW)/pdn.tcl $(CHIP_SETUP) FORCE
	$(content_stamp)

$(CHIP_BUILD)/pdn/pdn.odb $(CHIP_BUILD)/pdn/pdn.def &: $(CHIP_BUILD)/pdn/inputs.sha
	$(call run_chip_stage,pdn,pdn)

# The stage's check of the pads' joins must stop on its own grid with the
# north VDD pad's join taken out.
chip-pdn-bad: $(CHIP_BUILD)/pdn/pdn.odb
	@FLOW_BUILD=$(CHIP_BUILD) FLOW_NETLIST=$(CHIP_NETLIST) CORE_LEF=$(CHIP_CORE_LEF) \
	    $(PNR) -exit -no_init tests/cases/pdn_join_removed.tcl > $(CHIP_BUILD)/pdn/pdn_bad.log 2>&1; status=$$?; \
	grep '^FLOW STOP' $(CHIP_BUILD)/pdn/pdn_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FLOW STOP: 1 of 8 core supply pads .*u_pad_vdd_north' $(CHIP_BUILD)/pdn/pdn_bad.log; then \
	    echo "chip-pdn-bad: the stage took a pad without its join"; exit 1; \
	fi; \
	echo "chip-pdn-bad: the pad without its join was refused"

$(CHIP_BUILD)/route/inputs.sha: $(CHIP_BUILD)/pdn/pdn.odb $(CHIP_FLOW)/route.tcl $(CHIP_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CHIP_BUILD)/route/route.odb $(CHIP_BUILD)/route/route.def &: $(CHIP_BUILD)/route/inputs.sha
	$(call run_chip_stage,route,route)

$(CHIP_FINAL)/inputs.sha: $(CHIP_BUILD)/route/route.odb $(CHIP_FLOW)/finish.tcl $(CHIP_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CHIP_FINAL)/tofh_chip.odb $(CHIP_FINAL)/tofh_chip.def $(CHIP_FINAL)/tofh_chip.v &: $(CHIP_FINAL)/inputs.sha
	$(call run_chip_stage,finish,final)

$(CHIP_FINAL)/gds_inputs.sha: $(CHIP_FINAL)/tofh_chip.def $(CHIP_CORE_LEF) $(CHIP_CORE_GDS) \
    $(CHIP_FLOW)/sealring_fill.py FORCE
	$(content_stamp)

$(CHIP_FINAL)/tofh_chip.gds: $(CHIP_FINAL)/gds_inputs.sha
	$(PYTHON_EXE) $(CHIP_FLOW)/sealring_fill.py --def $(CHIP_FINAL)/tofh_chip.def \
	    --core-lef $(CHIP_CORE_LEF) --core-gds $(CHIP_CORE_GDS) --output $@ 2>&1 | tee $(CHIP_FINAL)/gds.log

# Pad list for the hand-off, from the pad ring settings, the chip RTL and
# constraints, and the bond pads of the chip's floorplan
PAD_LIST ?= doc/pad_list.rst
PAD_LIST_TITLE ?= Lugoj-TOFH pad list
CHIP_SDC_FUNC ?= constraints/tofh_chip.func.sdc
CHIP_SDC_SHIFT ?= constraints/tofh_chip.shift.sdc

pad-list: $(PAD_LIST)

$(PAD_LIST): scripts/pad_list.py $(CHIP_FLOW)/settings.tcl rtl/tofh_chip.sv \
    $(wildcard constraints/tofh_chip.*.sdc) $(CHIP_BUILD)/floorplan/floorplan.def
	python3 scripts/pad_list.py --def $(CHIP_BUILD)/floorplan/floorplan.def --constraints $(CHIP_SDC_FUNC) \
	    --shift-constraints $(CHIP_SDC_SHIFT) --title '$(PAD_LIST_TITLE)' --output $@

# The chip's picture draws the core as its abstract, with the pad ring, the
# power ring and the pad joins.
runs/tofh_chip_routed.png: $(CHIP_FINAL)/tofh_chip.def $(CHIP_CORE_LEF) flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_SETTINGS=$(CHIP_FLOW)/settings.tcl PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_LEFS="$(KIT_IO)/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(CHIP_CORE_LEF)" \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl > $(CHIP_FINAL)/picture.log 2>&1

# Parasitics of each level
# The core's come from its own views session, one corner a session, and
# the chip's from a small session on its final database. Flat timing reads
# both.
SPEF_CORNERS := slow typ fast
CORE_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(CORE_VIEWS_DIR)/tofh_core_$(corner).spef)
CHIP_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(CHIP_FINAL)/tofh_chip_$(corner).spef)

.PHONY: core-spef chip-spef

core-spef: $(CORE_SPEFS)
views: $(CORE_SPEFS)

$(CORE_VIEWS_DIR)/spef_inputs.sha: $(CORE_FINAL)/tofh_core.odb $(CORE_FLOW)/views.tcl $(EXTRACTION_RULES) \
    $(CORE_SETUP) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(CORE_VIEWS_DIR)/tofh_core_%.spef: $(CORE_VIEWS_DIR)/spef_inputs.sha
	$(call run_stage,views,views,_spef_$*,FLOW_VIEW=spef_$*)

chip-spef: $(CHIP_SPEFS)
chip-final: $(CHIP_SPEFS)

$(CHIP_FINAL)/spef_inputs.sha: $(CHIP_FINAL)/tofh_chip.odb $(CHIP_FLOW)/spef.tcl $(EXTRACTION_RULES) $(CHIP_SETUP) FORCE
	$(content_stamp)

$(CHIP_FINAL)/tofh_chip_%.spef: $(CHIP_FINAL)/spef_inputs.sha
	FLOW_BUILD=$(CHIP_BUILD) FLOW_NETLIST=$(CHIP_NETLIST) CORE_LEF=$(CHIP_CORE_LEF) FLOW_CORNER=$* \
	    FLOW_RULES=$(EXTRACTION_RULES) $(PNR) -exit -no_init $(CHIP_FLOW)/spef.tcl 2>&1 \
	    | tee $(CHIP_FINAL)/spef_$*.log

# Flat timing
# Both levels' netlists and parasitics in one timer session for each mode
# and corner, with the chip's constraints and the core's exceptions.
FLAT_BUILD ?= build/flat
FLAT_CHIP_CONSTRAINTS ?= constraints/tofh_chip.{mode}.sdc
FLAT_CORE_CONSTRAINTS ?= constraints/tofh_core.{mode}.sdc
FLAT_INPUTS := $(CHIP_FINAL)/tofh_chip.v $(CORE_FINAL)/tofh_core.v $(CHIP_SPEFS) $(CORE_SPEFS) \
    $(wildcard constraints/tofh_chip.*.sdc) $(CORE_MODE_CONSTRAINTS) \
    scripts/flat_design.tcl flow/common/kit.tcl flow/common/stage.tcl $(CORE_FLOW)/settings.tcl

.PHONY: flat-timing flat-timing-bad chip-clock-report chip-clock-report-bad

flat-timing: $(FLAT_BUILD)/flat_timing.passed

$(FLAT_BUILD)/flat_inputs.sha: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_timing.py FORCE
	$(content_stamp)

$(FLAT_BUILD)/flat_timing.passed: $(FLAT_BUILD)/flat_inputs.sha
	rm -f $@
	python3 scripts/flat_timing.py --timer "$(PNR)" --chip-netlist $(CHIP_FINAL)/tofh_chip.v \
	    --core-netlist $(CORE_FINAL)/tofh_core.v --chip-parasitics '$(CHIP_FINAL)/tofh_chip_{corner}.spef' \
	    --core-parasitics '$(CORE_VIEWS_DIR)/tofh_core_{corner}.spef' --work $(FLAT_BUILD)/timing \
	    --constraints '$(FLAT_CHIP_CONSTRAINTS)' --core-constraints '$(FLAT_CORE_CONSTRAINTS)' \
	    --output $(FLAT_BUILD)/flat_timing.txt
	touch $@

# Flat timing must refuse the chip's parasitics in the core's place, and a
# copy of the chip's constraints whose link inputs match no port.
flat-timing-bad: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_timing.py
	@mkdir -p $(FLAT_BUILD)/bad
	@python3 scripts/flat_timing.py --timer "$(PNR)" --sessions func:slow \
	    --chip-netlist $(CHIP_FINAL)/tofh_chip.v --core-netlist $(CORE_FINAL)/tofh_core.v \
	    --chip-parasitics '$(CHIP_FINAL)/tofh_chip_{corner}.spef' \
	    --core-parasitics '$(CHIP_FINAL)/tofh_chip_{corner}.spef' --work $(FLAT_BUILD)/bad/level \
	    --output $(FLAT_BUILD)/bad/level.txt > /dev/null; status=$$?; \
	grep '^FAIL' $(FLAT_BUILD)/bad/level.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*describe tofh_chip, not tofh_core' $(FLAT_BUILD)/bad/level.txt; then \
	    echo "flat-timing-bad: the chip's parasitics passed as the core's"; exit 1; \
	fi
	@sed -e 's/{link_data\* link_valid}/{link_dta* link_valid}/' constraints/tofh_chip.func.sdc \
	    > $(FLAT_BUILD)/bad/tofh_chip.func.sdc
	@python3 scripts/flat_timing.py --timer "$(PNR)" --sessions func:slow \
	    --chip-netlist $(CHIP_FINAL)/tofh_chip.v --core-netlist $(CORE_FINAL)/tofh_core.v \
	    --chip-parasitics '$(CHIP_FINAL)/tofh_chip_{corner}.spef' \
	    --core-parasitics '$(CORE_VIEWS_DIR)/tofh_core_{corner}.spef' \
	    --constraints $(FLAT_BUILD)/bad/tofh_chip.{mode}.sdc --work $(FLAT_BUILD)/bad/constraints \
	    --output $(FLAT_BUILD)/bad/constraints.txt > /dev/null; status=$$?; \
	grep '^FAIL' $(FLAT_BUILD)/bad/constraints.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*constraints that match nothing' $(FLAT_BUILD)/bad/constraints.txt; then \
	    echo "flat-timing-bad: the broken constraints passed"; exit 1; \
	fi
	@echo "flat-timing-bad: the wrong level's parasitics and the broken constraints failed"

# Clock report from the chip's clk_core pad
# The core's report code on the flat chip, insertion counted from the pad's
# input pin.
CHIP_CLOCK_WORK := $(FLAT_BUILD)/clock
CHIP_CLOCK_ARRIVALS := $(CHIP_CLOCK_WORK)/arrivals_slow.tsv $(CHIP_CLOCK_WORK)/arrivals_fast.tsv

chip-clock-report: $(FLAT_BUILD)/chip_clock_report.passed

$(FLAT_BUILD)/clock_inputs.sha: $(FLAT_INPUTS) scripts/clock_arrivals.tcl scripts/clock_report.py FORCE
	$(content_stamp)

$(CHIP_CLOCK_ARRIVALS) &: $(FLAT_BUILD)/clock_inputs.sha
	python3 scripts/clock_report.py --level chip --arrivals-only --timer "$(PNR)" \
	    --chip-netlist $(CHIP_FINAL)/tofh_chip.v --core-netlist $(CORE_FINAL)/tofh_core.v \
	    --chip-parasitics '$(CHIP_FINAL)/tofh_chip_{corner}.spef' \
	    --core-parasitics '$(CORE_VIEWS_DIR)/tofh_core_{corner}.spef' --work $(CHIP_CLOCK_WORK) \
	    --constraints $(CHIP_SDC_FUNC) --core-constraints $(CORE_SDC)

$(FLAT_BUILD)/chip_clock_report.passed: $(CHIP_CLOCK_ARRIVALS)
	rm -f $@
	python3 scripts/clock_report.py --level chip --work $(CHIP_CLOCK_WORK) \
	    --output $(FLAT_BUILD)/chip_clock_report.txt
	touch $@

# The chip's report must fail on a skew limit that no tree meets.
chip-clock-report-bad: $(CHIP_CLOCK_ARRIVALS)
	@mkdir -p $(FLAT_BUILD)/bad
	@python3 scripts/clock_report.py --level chip --work $(CHIP_CLOCK_WORK) --max-skew 0.1 \
	    --output $(FLAT_BUILD)/bad/chip_clock_report_skew_0.1.txt > /dev/null; status=$$?; \
	grep '^FAIL' $(FLAT_BUILD)/bad/chip_clock_report_skew_0.1.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*skew .* over 0.10 ns' $(FLAT_BUILD)/bad/chip_clock_report_skew_0.1.txt; then \
	    echo "chip-clock-report-bad: the report passed a skew limit of 0.1 ns"; exit 1; \
	fi; \
	echo "chip-clock-report-bad: the report failed the skew limit of 0.1 ns"

# Clock report for the hand-off
# The chip's report as reStructuredText, in doc/ and beside the arrivals.
# CLOCK_REPORT_RUN names the run that made the layout. The target runs
# each time, since the run's name is no file that make could compare.
CLOCK_REPORT_RUN ?= unnamed

.PHONY: clock-report-doc clock-report-doc-bad

CLOCK_REPORT_DOC ?= doc/clock_report.rst

clock-report-doc: $(CHIP_CLOCK_ARRIVALS)
	python3 scripts/clock_report.py --level chip --work $(CHIP_CLOCK_WORK) --run '$(CLOCK_REPORT_RUN)' \
	    --document $(FLAT_BUILD)/clock_report.rst --document $(CLOCK_REPORT_DOC)

# The page must fail on a skew limit that no tree meets, on an arrival file
# with a line that can't be read, and on a missing arrival file.
CLOCK_DOC_BAD := $(FLAT_BUILD)/bad/clock_report_doc

clock-report-doc-bad: $(CHIP_CLOCK_ARRIVALS)
	@mkdir -p $(CLOCK_DOC_BAD)/skew $(CLOCK_DOC_BAD)/unreadable $(CLOCK_DOC_BAD)/missing
	@python3 scripts/clock_report.py --level chip --work $(CHIP_CLOCK_WORK) --max-skew 0.1 \
	    --document $(CLOCK_DOC_BAD)/skew/clock_report.rst > $(CLOCK_DOC_BAD)/skew/output.txt 2>&1; status=$$?; \
	grep '^FAIL' $(CLOCK_DOC_BAD)/skew/output.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*skew .* over 0.10 ns' $(CLOCK_DOC_BAD)/skew/output.txt \
	    || ! grep -q '^\* FAIL .*skew .* over 0.10 ns' $(CLOCK_DOC_BAD)/skew/clock_report.rst; then \
	    echo "clock-report-doc-bad: the page passed a skew limit of 0.1 ns"; exit 1; \
	fi
	@awk -F '\t' -v OFS='\t' '$$1 == "sink" && !done { $$6 = "none"; done = 1 } 1' \
	    $(CHIP_CLOCK_WORK)/arrivals_slow.tsv > $(CLOCK_DOC_BAD)/unreadable/arrivals_slow.tsv
	@cp $(CHIP_CLOCK_WORK)/arrivals_fast.tsv $(CLOCK_DOC_BAD)/unreadable/
	@python3 scripts/clock_report.py --level chip --work $(CLOCK_DOC_BAD)/unreadable \
	    --document $(CLOCK_DOC_BAD)/unreadable/clock_report.rst > $(CLOCK_DOC_BAD)/unreadable/output.txt 2>&1; \
	status=$$?; grep '^FAIL' $(CLOCK_DOC_BAD)/unreadable/output.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL .*arrivals_slow.tsv:[0-9]*: can't read" $(CLOCK_DOC_BAD)/unreadable/output.txt; then \
	    echo "clock-report-doc-bad: the page passed an arrival file that can't be read"; exit 1; \
	fi
	@cp $(CHIP_CLOCK_WORK)/arrivals_slow.tsv $(CLOCK_DOC_BAD)/missing/
	@rm -f $(CLOCK_DOC_BAD)/missing/arrivals_fast.tsv
	@python3 scripts/clock_report.py --level chip --work $(CLOCK_DOC_BAD)/missing \
	    --document $(CLOCK_DOC_BAD)/missing/clock_report.rst > $(CLOCK_DOC_BAD)/missing/output.txt 2>&1; \
	status=$$?; grep '^FAIL' $(CLOCK_DOC_BAD)/missing/output.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*arrivals_fast.tsv is missing' $(CLOCK_DOC_BAD)/missing/output.txt; then \
	    echo "clock-report-doc-bad: the page passed a missing arrival file"; exit 1; \
	fi
	@echo "clock-report-doc-bad: the skew limit of 0.1 ns, the unreadable and the missing arrival file failed"

# Own checks: four-state reset, electromigration, utilization
# The reset check keeps a stamp of its inputs as the layout stages do and
# reruns only when their content changes. The others take a few seconds to
# a minute and run each time.
CHECKS_BUILD ?= build/checks
KIT_IO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
CHIP_LEFS := $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(KIT_IO)/lef/sg13g2_io.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(CHIP_CORE_LEF)

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-bad
.PHONY: electromigration electromigration-bad electromigration-chip electromigration-chip-bad
.PHONY: utilization utilization-chip utilization-bad

# Four-state reset simulation
# The final netlist from unknown state through the minimum reset; every
# output, SRAM control pin and clock gate pin must be known.
RESET_XCHECK_INPUTS := scripts/reset_xcheck.py scripts/scan_shift_sim.py tb/tofh_reset_xcheck.sv

reset-xcheck: $(CHECKS_BUILD)/reset_xcheck.passed

$(CHECKS_BUILD)/reset_xcheck.sha: $(CORE_FINAL)/tofh_core.v $(RESET_XCHECK_INPUTS) FORCE
	$(content_stamp)

$(CHECKS_BUILD)/reset_xcheck.passed: $(CHECKS_BUILD)/reset_xcheck.sha
	rm -f $@
	python3 scripts/reset_xcheck.py --netlist $(CORE_FINAL)/tofh_core.v --work $(CHECKS_BUILD)/reset_xcheck
	touch $@

# The same bench on the RTL, with the netlist's SRAM and clock gate names
reset-xcheck-rtl: $(CORE_FINAL)/tofh_core.v
	python3 scripts/reset_xcheck.py --netlist $< --rtl $(CORE_RTL) --work $(CHECKS_BUILD)/reset_xcheck_rtl

# The check must fail when the readout walker's register loses its reset.
reset-xcheck-bad: $(CORE_FINAL)/tofh_core.v
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/reset_xcheck.py --netlist $< --work $(CHECKS_BUILD)/reset_xcheck_bad \
	    --break-reset u_readout.walk_active --list 6 > $(CHECKS_BUILD)/reset_xcheck_bad.txt; status=$$?; \
	cat $(CHECKS_BUILD)/reset_xcheck_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^reset xcheck: unknown rdo_valid' $(CHECKS_BUILD)/reset_xcheck_bad.txt; then \
	    echo "reset-xcheck-bad: the check passed a register without reset"; exit 1; \
	fi; \
	echo "reset-xcheck-bad: the register without reset was caught"

# DC electromigration
# Segment currents of the sign-off command's ir check, against the
# technology LEF's limits, on the layout that the same run exported.
# CORE_IR_RUN may name a run of that check alone
# (signoff run signoff/tofh_core.toml --only ir --out DIR).
CORE_IR_RUN ?= build/signoff/tofh_core

electromigration:
	python3 scripts/electromigration.py --run $(CORE_IR_RUN) $(addprefix --lef ,$(CORE_LEFS)) \
	    --output $(CHECKS_BUILD)/electromigration.txt

# The check must fail on currents a thousand times the measured ones.
electromigration-bad:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/electromigration.py --run $(CORE_IR_RUN) $(addprefix --lef ,$(CORE_LEFS)) --scale 1000 \
	    --output $(CHECKS_BUILD)/electromigration_scaled.txt > /dev/null; status=$$?; \
	grep '^FAIL' $(CHECKS_BUILD)/electromigration_scaled.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .* over the limit' $(CHECKS_BUILD)/electromigration_scaled.txt; then \
	    echo "electromigration-bad: the check passed currents scaled by 1000"; exit 1; \
	fi; \
	echo "electromigration-bad: the scaled currents failed"

# The chip's grid the same way: the pads' joins, the ring, the straps and
# the vias onto the core's TopMetal1 pins. The ir check analyses VDD and
# VSS only. CHIP_IR_RUN may name a run of that check alone
# (signoff run signoff/tofh_chip.toml --only ir --out DIR).
CHIP_IR_RUN ?= build/signoff/tofh_chip
CHIP_EM_LEFS := $(KIT_CELLS)/lef/sg13g2_tech.lef $(CHIP_LEFS)

electromigration-chip:
	python3 scripts/electromigration.py --run $(CHIP_IR_RUN) --nets VDD VSS --by-kind \
	    $(addprefix --lef ,$(CHIP_EM_LEFS)) --output $(CHECKS_BUILD)/electromigration_chip.txt

# The check must fail on the chip's currents a thousand times the measured ones.
electromigration-chip-bad:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/electromigration.py --run $(CHIP_IR_RUN) --nets VDD VSS $(addprefix --lef ,$(CHIP_EM_LEFS)) \
	    --scale 1000 --output $(CHECKS_BUILD)/electromigration_chip_scaled.txt > /dev/null; status=$$?; \
	grep '^FAIL' $(CHECKS_BUILD)/electromigration_chip_scaled.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .* over the limit' $(CHECKS_BUILD)/electromigration_chip_scaled.txt; then \
	    echo "electromigration-chip-bad: the check passed currents scaled by 1000"; exit 1; \
	fi; \
	echo "electromigration-chip-bad: the scaled currents failed"

# Utilization and hold-buffer share
utilization: $(CORE_FINAL)/tofh_core.def
	python3 scripts/utilization.py --def $< $(addprefix --lef ,$(CORE_LEFS)) --utilization-target 52

# The chip has pads and the core block only, so it has no rows and no
# utilization, and its hold share is judged only if it gains cells.
utilization-chip: $(CHIP_FINAL)/tofh_chip.def
	python3 scripts/utilization.py --def $< $(addprefix --lef ,$(CHIP_LEFS))

# The check must fail on a hold share limit below the measured one.
utilization-bad: $(CORE_FINAL)/tofh_core.def
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/utilization.py --def $< $(addprefix --lef ,$(CORE_LEFS)) --max-hold-share 0.1 \
	    > $(CHECKS_BUILD)/utilization_hold_0.1.txt; status=$$?; \
	grep '^FAIL' $(CHECKS_BUILD)/utilization_hold_0.1.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL hold buffers take' $(CHECKS_BUILD)/utilization_hold_0.1.txt; then \
	    echo "utilization-bad: the check passed a hold share limit of 0.1%"; exit 1; \
	fi; \
	echo "utilization-bad: the hold share limit of 0.1% failed"

# Sign-off of both levels
# Every level from its sources to GDS and views, the sign-off command on
# the core and then on the chip, and the project's own checks. Every step
# runs, and the target fails at the end if a verdict is FAIL or an own
# check fails.
OWN_CHECKS := scan-shift clock-report chip-clock-report flat-timing reset-xcheck electromigration \
    electromigration-chip utilization

.PHONY: signoff own-checks

# SIGNOFF_FLAGS=--release applies the release bars to both levels.
SIGNOFF_FLAGS ?=

# SIGNOFF_RELEASES picks the releases that one call signs off: 1.0, 1.1
# (ECO 1) and 2.0 (the 110 MHz grade). A release is built on the ones
# before it, which are built too but not signed off unless named.
SIGNOFF_RELEASES ?= 1.0 1.1 2.0
signoff_release = $(filter $(1),$(SIGNOFF_RELEASES))
SIGNOFF_BUILDS := final views chip-final pad-list $(if $(call signoff_release,1.1 2.0),eco1) \
    $(if $(call signoff_release,2.0),grade110)

# The chip GDS files take most of the build, one thread each, so they are
# drawn side by side.
signoff:
	$(MAKE) -j2 $(SIGNOFF_BUILDS)
	status=0; \
	$(if $(call signoff_release,1.0),signoff run signoff/tofh_core.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tofh_chip.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1;) \
	$(if $(call signoff_release,1.1),signoff run signoff/tofh_core_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tofh_chip_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco1-own-checks eco1-chip-frozen || status=1;) \
	$(if $(call signoff_release,2.0),signoff run signoff/tofh_core_110.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tofh_chip_110.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k grade110-own-checks || status=1;) \
	exit $$status

own-checks: $(OWN_CHECKS)

# Continuous integration
# The specification's function checks on both levels (with mutants and,
# since RTL freeze, coverage on the core), the core's flow through
# placement with its floorplan check, the equivalence of that flow's
# netlist with the RTL, and the early sign-off of both levels.
CI_OUT := build/ci

.PHONY: ci ci-model ci-function ci-early

ci: ci-model ci-function grade110-bench-bad place check-floorplan check-floorplan-bad equivalence ci-early
	@echo "ci: every check passed"

ci-model:
	python3 -m pytest -q model/
	python3 model/check_bank_spread.py
	@mkdir -p $(CI_OUT)
	@if python3 model/check_bank_spread.py --hash plain > $(CI_OUT)/plain_hash.txt 2>&1; then \
	    echo "ci-model: the spread check accepted the plain hash"; exit 1; fi
	@echo "ci-model: the spread check rejects the plain hash"

ci-function: eco1-source grade110-source
	signoff run signoff/tofh_core.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/core_function
	signoff run signoff/tofh_chip.toml --only lock,design,bench --out $(CI_OUT)/chip_function
	signoff run signoff/tofh_core_eco1.toml --only lock,design,bench --out $(CI_OUT)/core_eco1_function
	signoff run signoff/tofh_core_110.toml --only lock,design,bench --out $(CI_OUT)/core_110_function

ci-early: place chip-synth
	signoff run signoff/tofh_core.toml --early $(CORE_BUILD)/place/placed.def --out $(CI_OUT)/core_early
	signoff run signoff/tofh_chip.toml --early $(CHIP_NETLIST) --out $(CI_OUT)/chip_early

# Scan shift through every chain of the final netlist, and the same with
# chain 3 cut, which must fail only there
.PHONY: scan-shift scan-shift-broken

scan-shift: $(CORE_FINAL)/tofh_core.v
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(CORE_SCAN_CHAINS) \
	    --work $(CORE_BUILD)/scan_shift

scan-shift-broken: $(CORE_FINAL)/tofh_core.v
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(CORE_SCAN_CHAINS) \
	    --work $(CORE_BUILD)/scan_shift_broken --break-chain 3

# Hand-off
# Both levels' layouts, views, netlists, parasitics and constraints, the
# pad list and the clock report, copied into one folder with a manifest of
# checksums, sizes and the commit. The core's mode files source the common
# file beside them, so the constraints of both levels sit together.
HANDOFF_DIR ?= build/handoff
HANDOFF_BAD ?= build/handoff_bad
CHIP_GDS ?= $(CHIP_FINAL)/tofh_chip.gds
HANDOFF_FILES = --add gds $(CHIP_GDS) $(CORE_FINAL)/tofh_core.gds \
    --add lef $(CORE_VIEWS_DIR)/tofh_core.lef \
    --add lib $(filter %.lib,$(CORE_VIEWS)) \
    --add netlist $(CHIP_FINAL)/tofh_chip.v $(CORE_FINAL)/tofh_core.v \
    --add spef $(CHIP_SPEFS) $(CORE_SPEFS) \
    --add sdc $(HANDOFF_SDC) \
    --add doc $(PAD_LIST) $(FLAT_BUILD)/clock_report.rst
HANDOFF_SDC ?= constraints/tofh_chip.func.sdc constraints/tofh_chip.shift.sdc \
    constraints/tofh_core.func.sdc constraints/tofh_core.shift.sdc constraints/tofh_core.common.sdc
# The build rewrites these tracked pages, which alone don't make the tree
# dirty.
HANDOFF_GENERATED = --generated $(PAD_LIST) --generated $(CLOCK_REPORT_DOC)

.PHONY: handoff handoff-copy handoff-collect handoff-bad

# HANDOFF_RELEASE=1.0 gathers release 1.0 in place of release 1.1.
HANDOFF_RELEASE ?= 1.1

handoff:
ifeq ($(HANDOFF_RELEASE),1.0)
	$(MAKE) final views chip-final chip-spef pad-list clock-report-doc
	$(MAKE) handoff-copy
else ifeq ($(HANDOFF_RELEASE),1.1)
	$(MAKE) eco1 chip-spef pad-list
	$(MAKE) $(ECO1) clock-report-doc handoff-copy
else ifeq ($(HANDOFF_RELEASE),2.0)
	$(MAKE) grade110
	$(MAKE) $(GRADE110) chip-spef pad-list
	@# The grade's clock report fails on the readout window, which stays open
	@# (signoff/pending), and the hand-off goes on with the page that says
	@# so. A page not written in this call, or any other failure, stops it.
	@mkdir -p $(GRADE110_FLAT_BUILD)
	@touch $(GRADE110_FLAT_BUILD)/handoff_start
	$(MAKE) $(GRADE110) clock-report-doc || { \
	    [ $(GRADE110_FLAT_BUILD)/clock_report.rst -nt $(GRADE110_FLAT_BUILD)/handoff_start ] \
	    && ! grep '^\* FAIL' $(GRADE110_FLAT_BUILD)/clock_report.rst | grep -v 'readout window'; } \
	    || { echo "handoff: the grade's clock report failed on more than the readout window"; exit 1; }
	$(MAKE) $(GRADE110) handoff-copy \
	    HANDOFF_NOTE="110 MHz grade, clk_core at 9.09 ns$(if $(HANDOFF_NOTE),; $(HANDOFF_NOTE))"
else
	@echo "handoff: no release $(HANDOFF_RELEASE); the releases are 1.0, 1.1 and 2.0"; exit 1
endif

# HANDOFF_NOTE, such as the sign-off call and runs that judged the build,
# goes into the manifest's head.
HANDOFF_NOTE ?=

handoff-copy:
	python3 scripts/handoff.py --release $(HANDOFF_RELEASE) --output $(HANDOFF_DIR) $(HANDOFF_FILES) \
	    $(HANDOFF_GENERATED) $(if $(HANDOFF_NOTE),--note '$(HANDOFF_NOTE)')

# The same from the build folders as they stand, without building. The
# manifest says so, because its commit need not be the one they were
# built from.
handoff-collect:
	python3 scripts/handoff.py --release $(HANDOFF_RELEASE) --output $(HANDOFF_DIR) $(HANDOFF_FILES) \
	    $(HANDOFF_GENERATED) --note "collected from the build folders as they stood, not built by make handoff"

# The hand-off must refuse an empty abstract and copy nothing.
handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@: > $(HANDOFF_BAD)/tofh_core.lef
	@python3 scripts/handoff.py --release $(HANDOFF_RELEASE) --output $(HANDOFF_BAD)/handoff \
	    $(subst $(CORE_VIEWS_DIR)/tofh_core.lef,$(HANDOFF_BAD)/tofh_core.lef,$(HANDOFF_FILES)) \
	    > $(HANDOFF_BAD)/output.txt 2>&1; status=$$?; \
	grep '^FAIL' $(HANDOFF_BAD)/output.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL .*/tofh_core.lef: empty' $(HANDOFF_BAD)/output.txt \
	    || [ -e $(HANDOFF_BAD)/handoff ]; then \
	    echo "handoff-bad: the hand-off took an empty abstract"; exit 1; \
	fi; \
	echo "handoff-bad: the empty abstract was refused and nothing was copied"

# ECO 1, release 1.1
# The saturation flag as a change on release 1.0's finished core. The
# RTL, model and testbench changes are a patch that is applied to a copy
# of the sources, the layout change is a change list for the ECO stage,
# and the chip keeps its own layout and takes the new core's views and
# GDS. Each step runs in the same rules as release 1.0, with the
# variables of ECO1.
ECO1_SOURCE := build/eco1/src
ECO1_PATCH := eco/eco1.patch
ECO1_CORE_BUILD := build/tofh_core_eco1
ECO1_CHIP_FINAL := build/tofh_chip_eco1/final
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(CORE_RTL))
ECO1 := CORE_BUILD=$(ECO1_CORE_BUILD) CORE_RTL="$(ECO1_RTL)" CORE_ECO_START=$(CORE_FINAL)/tofh_core.odb \
    CORE_ECO_CHANGES=eco/eco1_changes.tcl CORE_SCAN_CHAINS_START=$(CORE_BUILD)/place/scan_chains.txt \
    CORE_SCAN_CHAINS=$(ECO1_CORE_BUILD)/eco/scan_chains.txt CHECKS_BUILD=build/checks_eco1 \
    FLAT_BUILD=build/flat_eco1 CORE_IR_RUN=build/signoff/tofh_core_eco1 CHIP_IR_RUN=build/signoff/tofh_chip_eco1 \
    CHIP_CORE_LEF=$(CORE_VIEWS_DIR)/tofh_core.lef CHIP_CORE_GDS=$(CORE_FINAL)/tofh_core.gds \
    CHIP_GDS=$(ECO1_CHIP_FINAL)/tofh_chip.gds

.PHONY: eco1 eco1-source eco1-core eco1-chip eco1-equivalence eco1-equivalence-bad eco1-own-checks
.PHONY: eco1-chip-frozen eco1-chip-frozen-bad

# The chip's own layout in release 1.1 is release 1.0's. The sign-off
# command's frozen check judges the chip's netlist, and refuses a DEF start
# that equals the final layout, so this comparison of the two DEF files
# holds the layout: placement, wires, supplies, pins and outline.
eco1-chip-frozen: $(ECO1_CHIP_FINAL)/tofh_chip.def
	cmp $(CHIP_FINAL)/tofh_chip.def $(ECO1_CHIP_FINAL)/tofh_chip.def
	@echo "eco1-chip-frozen: the chip's DEF equals release 1.0's"

# The comparison must fail on a copy with one pad cell moved.
eco1-chip-frozen-bad: $(ECO1_CHIP_FINAL)/tofh_chip.def
	@mkdir -p $(ECO1_CHIP_FINAL)/bad
	@sed -e 's/^\(    - u_pad_irq .* ( \)\([0-9]*\) /\11000\2 /' \
	    $(ECO1_CHIP_FINAL)/tofh_chip.def > $(ECO1_CHIP_FINAL)/bad/tofh_chip.def
	@if cmp -s $(CHIP_FINAL)/tofh_chip.def $(ECO1_CHIP_FINAL)/bad/tofh_chip.def; then \
	    echo "eco1-chip-frozen-bad: the moved pad passed"; exit 1; fi
	@echo "eco1-chip-frozen-bad: the moved pad was found"

# The finished netlist against the patched RTL, and the project's own
# checks on the ECO's layout
eco1-equivalence: eco1-core
	$(MAKE) $(ECO1) equivalence-final

# The proof must refuse release 1.0's netlist against the patched RTL.
eco1-equivalence-bad: eco1-core
	$(MAKE) $(ECO1) equivalence-final-bad

eco1-own-checks: eco1-core
	$(MAKE) -k $(ECO1) own-checks equivalence-final

eco1: eco1-core eco1-chip

# Sources: the frozen RTL, testbench and model with the patch applied
eco1-source: $(ECO1_SOURCE)/patched

$(ECO1_SOURCE)/inputs.sha: $(ECO1_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SOURCE)/patched: $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model $@
	cp -r rtl tb model $(ECO1_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	touch $@

# The core: synthesis of the patched RTL, then the ECO stage on release
# 1.0's finished core and the stages after it
eco1-core: final eco1-source
	$(MAKE) $(ECO1) synth final views

# The chip: a copy of release 1.0's DEF, which the frozen check holds to
# the original, with the seal ring and fill drawn again around the new
# core's GDS
eco1-chip: $(ECO1_CHIP_FINAL)/tofh_chip.gds

$(ECO1_CHIP_FINAL)/tofh_chip.def: $(CHIP_FINAL)/tofh_chip.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_CHIP_FINAL)/gds_inputs.sha: eco1-core $(ECO1_CHIP_FINAL)/tofh_chip.def FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_CHIP_FINAL)/tofh_chip.def $(ECO1_CORE_BUILD)/views/tofh_core.lef \
	    $(ECO1_CORE_BUILD)/final/tofh_core.gds $(CHIP_FLOW)/sealring_fill.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_CHIP_FINAL)/tofh_chip.gds: $(ECO1_CHIP_FINAL)/gds_inputs.sha
	$(PYTHON_EXE) $(CHIP_FLOW)/sealring_fill.py --def $(ECO1_CHIP_FINAL)/tofh_chip.def \
	    --core-lef $(ECO1_CORE_BUILD)/views/tofh_core.lef --core-gds $(ECO1_CORE_BUILD)/final/tofh_core.gds \
	    --output $@ 2>&1 | tee $(ECO1_CHIP_FINAL)/gds.log

# Placement pictures of the change: the whole core and the register file,
# new cells in red
ECO1_PICTURE = $(PYTHON_EXE) scripts/eco_picture.py --def $(ECO1_CORE_BUILD)/final/tofh_core.def \
    --start $(CORE_FINAL)/tofh_core.def $(addprefix --lef ,$(filter-out %_tech.lef,$(CORE_LEFS)))

.PHONY: eco1-picture

eco1-picture: runs/tofh_core_eco1.png runs/tofh_core_eco1_regfile.png

runs/tofh_core_eco1.png: $(ECO1_CORE_BUILD)/final/tofh_core.def scripts/eco_picture.py
	$(ECO1_PICTURE) --marker 14 --output $@

runs/tofh_core_eco1_regfile.png: $(ECO1_CORE_BUILD)/final/tofh_core.def scripts/eco_picture.py
	$(ECO1_PICTURE) --area 500 1300 700 1500 --output $@

# 110 MHz grade, release 2.0
# Release 1.1's function with clk_core at 9.09 ns, made as timing changes
# on release 1.1's finished core. The grade's constraints are short files
# that set the period and read the release files. The chip's stages run
# again in a folder of their own on the grade's core abstract, because the
# chip's routes at the core's east edge follow that abstract. Each step
# runs in the same rules as release 1.0, with the variables of GRADE110.
GRADE110_CORE_BUILD := build/tofh_core_110
GRADE110_CHIP_BUILD := build/tofh_chip_110
GRADE110_FLAT_BUILD := build/flat_110
GRADE110 := CORE_BUILD=$(GRADE110_CORE_BUILD) CORE_RTL="$(ECO1_RTL)" \
    CORE_SDC=constraints/tofh_core.func_110.sdc CORE_SHIFT_SDC=constraints/tofh_core.shift_110.sdc \
    CORE_CONSTRAINTS="constraints/tofh_core.func_110.sdc constraints/tofh_core.func.sdc constraints/tofh_core.common.sdc" \
    CORE_ECO_START=$(ECO1_CORE_BUILD)/final/tofh_core.odb CORE_ECO_CHANGES=eco/grade110_changes.tcl \
    CORE_SCAN_CHAINS_START=$(ECO1_CORE_BUILD)/eco/scan_chains.txt CORE_SCAN_CHAINS=$(ECO1_CORE_BUILD)/eco/scan_chains.txt \
    CHIP_BUILD=$(GRADE110_CHIP_BUILD) CHECKS_BUILD=build/checks_110 FLAT_BUILD=$(GRADE110_FLAT_BUILD) \
    FLAT_CHIP_CONSTRAINTS='constraints/tofh_chip.{mode}_110.sdc' FLAT_CORE_CONSTRAINTS='constraints/tofh_core.{mode}_110.sdc' \
    CHIP_SDC_FUNC=constraints/tofh_chip.func_110.sdc CHIP_SDC_SHIFT=constraints/tofh_chip.shift_110.sdc \
    PAD_LIST=doc/pad_list_110.rst PAD_LIST_TITLE="Lugoj-TOFH pad list, 110 MHz grade" \
    CLOCK_REPORT_DOC=doc/clock_report_110.rst \
    HANDOFF_SDC="$(wildcard constraints/*.sdc)" \
    CORE_IR_RUN=build/signoff/tofh_core_110 CHIP_IR_RUN=build/signoff/tofh_chip_110

.PHONY: grade110 grade110-source grade110-core grade110-chip grade110-own-checks grade110-equivalence

grade110: grade110-source grade110-core grade110-chip

# Sources: release 1.1's, with the grade's bench patch on top. Its
# +link_period_ns lets a run hold clk_link at the product's 10 ns, which
# the bench and power checks need at the grade's core period. The RTL is
# release 1.1's, so synthesis keeps reading ECO 1's copy.
GRADE110_SOURCE := build/grade110/src
GRADE110_BENCH_PATCH := eco/grade110_bench.patch

grade110-source: $(GRADE110_SOURCE)/patched

$(GRADE110_SOURCE)/inputs.sha: $(ECO1_PATCH) $(GRADE110_BENCH_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE110_SOURCE)/patched: $(GRADE110_SOURCE)/inputs.sha
	rm -rf $(GRADE110_SOURCE)/rtl $(GRADE110_SOURCE)/tb $(GRADE110_SOURCE)/model $@
	cp -r rtl tb model $(GRADE110_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(GRADE110_SOURCE) < $(ECO1_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(GRADE110_SOURCE) < $(GRADE110_BENCH_PATCH)
	touch $@

# The core: synthesis of release 1.1's RTL at the grade's period, which
# the equivalence checks compare with, then the grade's changes on release
# 1.1's finished core and the stages after them
grade110-core: eco1-core
	$(MAKE) $(GRADE110) synth final views

# The chip: release 1.0's netlist, pad ring and floorplan script around the
# grade's core, to GDS with seal ring and fill
grade110-chip: grade110-core
	$(MAKE) $(GRADE110) chip-final

# The finished netlist against release 1.1's RTL, and the project's own
# checks on the grade's layout, with its pad list
grade110-equivalence: grade110-core
	$(MAKE) $(GRADE110) equivalence-final

grade110-own-checks: grade110
	$(MAKE) -k $(GRADE110) own-checks equivalence-final pad-list

# The grade's burst window with clk_link slower than clk_core must pass on
# the grade's sources and fail on a copy whose FIFO loses a word
# (tests/cases/fifo_lost_word.patch). Both run the workload with the
# product's clocks in the simulator.
GRADE110_BENCH_BAD := build/grade110/bench_bad
BENCH_MODELS = $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
    $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
BENCH_FILES := tofh_tb_pkg.sv tofh_spi_host.sv tofh_link_source.sv tofh_scoreboard.sv tofh_tb.sv
GRADE110_BENCH_RUN := +test=workload +link_period_ns=10 +period_ns=9.09
bench_command = $(subst {plusargs},$(2),$(subst {filelist},$(1),$(BENCH_SIMULATOR)))

.PHONY: grade110-bench-bad

grade110-bench-bad: grade110-source
	@rm -rf $(GRADE110_BENCH_BAD)
	@mkdir -p $(GRADE110_BENCH_BAD)/src
	@cp -r $(GRADE110_SOURCE)/rtl $(GRADE110_SOURCE)/tb $(GRADE110_BENCH_BAD)/src/
	patch -p1 --no-backup-if-mismatch -d $(GRADE110_BENCH_BAD)/src < tests/cases/fifo_lost_word.patch
	@for tree in good bad; do \
	    if [ $$tree = good ]; then root=$(abspath $(GRADE110_SOURCE)); else root=$(abspath $(GRADE110_BENCH_BAD)/src); fi; \
	    printf '%s\n' $(BENCH_MODELS) $$root/rtl/*.sv $(addprefix $$root/tb/,$(BENCH_FILES)) > $(GRADE110_BENCH_BAD)/$$tree.f; \
	done
	cd $(GRADE110_BENCH_BAD) && $(call bench_command,good.f,$(GRADE110_BENCH_RUN)) > good.log 2>&1; \
	if grep -q 'BENCH FAIL' good.log || ! grep -q '^BENCH PASS' good.log; then \
	    tail -5 good.log; echo "grade110-bench-bad: the workload failed on the grade's own sources"; exit 1; fi
	@echo "grade110-bench-bad: the workload passed on the grade's own sources"
	cd $(GRADE110_BENCH_BAD) && $(call bench_command,bad.f,$(GRADE110_BENCH_RUN)) > bad.log 2>&1; \
	grep -m1 'BENCH FAIL' bad.log; \
	if ! grep -q 'BENCH FAIL .*burst window one bin: .* words popped since rst_n, but the link sent' bad.log; then \
	    echo "grade110-bench-bad: the slow-link burst window passed a FIFO that loses a word"; exit 1; fi
	@echo "grade110-bench-bad: the slow-link burst window found the lost word"

# Placement picture of the grade's changes on release 1.1's core: cells
# added, resized or moved in red
.PHONY: grade110-picture

grade110-picture: runs/tofh_core_110.png

runs/tofh_core_110.png: $(GRADE110_CORE_BUILD)/final/tofh_core.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --start $(ECO1_CORE_BUILD)/final/tofh_core.def \
	    $(addprefix --lef ,$(filter-out %_tech.lef,$(CORE_LEFS))) --changed --marker 14 --output $@
