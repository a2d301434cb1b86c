# Synthesis and equivalence of tofh_core, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
# Layout steps that need the place-and-route tool's own commands
PNR_HOOKS ?= tools/pnr_hooks.tcl

CORE_RTL := $(filter-out rtl/tofh_chip.sv,$(wildcard rtl/*.sv))
CORE_SDC := constraints/tofh_core.func.sdc
CORE_BUILD ?= build/tofh_core
CORE_SYNTH = $(CORE_BUILD)/synth
CORE_EQCHECK = $(CORE_BUILD)/eqcheck

# Empty keeps the RTL's own value. Set it only for sizing runs, together with
# a CORE_BUILD of their own.
COALESCE_ENTRIES ?=

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORE_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equivalence

# Synthesis
synth: $(CORE_SYNTH)/tofh_core.v

$(CORE_SYNTH)/tofh_core.v: tools/synth.tcl $(CORE_RTL) $(CORE_CONSTRAINTS)
	rm -rf $(CORE_SYNTH)
	mkdir -p $(CORE_SYNTH)
	$(GATESYN) tools/synth.tcl $(CORE_SYNTH) $(CORE_SDC) \
	    $(if $(COALESCE_ENTRIES),COALESCE_ENTRIES=$(COALESCE_ENTRIES)) \
	    $(CORE_RTL) 2> $(CORE_SYNTH)/synth.log \
	    || { tail -20 $(CORE_SYNTH)/synth.log; exit 1; }
	grep -E '\[(FLOW-040|PROOF-001)\]' $(CORE_SYNTH)/synth.log
	cat $(CORE_SYNTH)/counts.txt

# Equivalence of the netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with every input one folder below.
equivalence: $(CORE_EQCHECK)/passed

$(CORE_EQCHECK)/ref.v: $(CORE_RTL)
	mkdir -p $(CORE_EQCHECK)
	$(GATESYN) ref --top tofh_core $(addprefix --lib ,$(CORE_LIBS)) --threads 4 \
	    $(if $(COALESCE_ENTRIES),-G COALESCE_ENTRIES=$(COALESCE_ENTRIES)) \
	    -o $@ --findings $(CORE_EQCHECK)/ref.findings $(CORE_RTL) 2> $(CORE_EQCHECK)/ref.log \
	    || { tail -20 $(CORE_EQCHECK)/ref.log; exit 1; }

$(CORE_EQCHECK)/job.yaml: tools/eqcheck_job.yaml
	mkdir -p $(CORE_EQCHECK)
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' tools/eqcheck_job.yaml > $@

$(CORE_EQCHECK)/passed: $(CORE_SYNTH)/tofh_core.v $(CORE_EQCHECK)/ref.v $(CORE_EQCHECK)/job.yaml
	rm -f $@
	cd "$$(realpath $(CORE_BUILD))" && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1; \
	    status=$$?; grep Verdict eqcheck/eqcheck.out; exit $$status
	touch $@

# Synthesis of tofh_chip
# The chip holds pads and the core, which stays a black box here. The
# netlist is written again only when the stamp of its inputs and of the
# synthesis tool changes.
CHIP_BUILD ?= build/tofh_chip
CHIP_SYNTH = $(CHIP_BUILD)/synth
CHIP_SYNTH_SDC := constraints/tofh_chip.func.sdc
CHIP_NETLIST = $(CHIP_SYNTH)/tofh_chip.v
CHIP_SYNTH_INPUTS := tools/synth_chip.tcl rtl/tofh_chip.sv rtl/tofh_core.sv $(CHIP_SYNTH_SDC)

.PHONY: chip-synth chip-synth-stamp

chip-synth: $(CHIP_NETLIST)

$(CHIP_SYNTH)/inputs.sha: chip-synth-stamp
	@mkdir -p $(@D)
	@{ sha256sum $(CHIP_SYNTH_INPUTS); $(GATESYN) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_NETLIST): $(CHIP_SYNTH)/inputs.sha
	$(GATESYN) tools/synth_chip.tcl $(CHIP_SYNTH) $(CHIP_SYNTH_SDC) rtl/tofh_chip.sv rtl/tofh_core.sv \
	    2> $(CHIP_SYNTH)/synth.log || { tail -20 $(CHIP_SYNTH)/synth.log; exit 1; }
	grep -E '\[(FLOW-040|PROOF-001)\]' $(CHIP_SYNTH)/synth.log

# Simulator for the scan shift bench: {filelist}, {top} and {work} are
# filled in by scripts/scan_shift_sim.py
export SCAN_SIMULATOR ?= poppy sim -f {filelist} --top {top} -nospecify

# Simulator for the four-state reset check: {filelist}, {top} and {work} are
# filled in by scripts/reset_xcheck.py
export RESET_SIMULATOR ?= poppy sim -f {filelist} --top {top} -nospecify --threads 3

# Simulator for RTL bench runs outside the sign-off command: {filelist} and
# {plusargs} are filled in by the Makefile's rules
BENCH_SIMULATOR ?= poppy sim -f {filelist} --top tofh_tb -nospecify --threads 4 --timescale 1ns/1ps {plusargs}

# Equivalence of the finished netlist with the RTL
# The layout's netlist, scan included, against the same reference as
# above, with scan_en held at 0. For ECO 1 this is the proof that the
# change list on release 1.0's layout makes the patched RTL.
.PHONY: equivalence-final

equivalence-final: $(CORE_EQCHECK)/final_passed

$(CORE_EQCHECK)/final_job.yaml: tools/eqcheck_final_job.yaml
	mkdir -p $(CORE_EQCHECK)
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' tools/eqcheck_final_job.yaml > $@

$(CORE_EQCHECK)/final_passed: $(CORE_BUILD)/final/tofh_core.v $(CORE_SYNTH)/tofh_core.v $(CORE_EQCHECK)/ref.v \
    $(CORE_EQCHECK)/final_job.yaml
	rm -f $@
	cd "$$(realpath $(CORE_BUILD))" && $(EQCHECK) --config eqcheck/final_job.yaml > eqcheck/final.out 2>&1; \
	    status=$$?; grep Verdict eqcheck/final.out; exit $$status
	touch $@

# The proof must fail on a netlist without the change: release 1.0's
# finished core against the reference of the ECO's build.
EQCHECK_UNCHANGED_NETLIST ?= build/tofh_core/final/tofh_core.v

.PHONY: equivalence-final-bad

equivalence-final-bad: $(CORE_EQCHECK)/ref.v $(CORE_EQCHECK)/final_job.yaml
	@mkdir -p $(CORE_BUILD)/unchanged
	@cp $(EQCHECK_UNCHANGED_NETLIST) $(CORE_BUILD)/unchanged/tofh_core.v
	@sed -e "s|'final/tofh_core.v'|'unchanged/tofh_core.v'|" -e 's|eqcheck/final|eqcheck/unchanged|g' \
	    $(CORE_EQCHECK)/final_job.yaml > $(CORE_EQCHECK)/unchanged_job.yaml
	@cd "$$(realpath $(CORE_BUILD))" && $(EQCHECK) --config eqcheck/unchanged_job.yaml > eqcheck/unchanged.out 2>&1; \
	status=$$?; grep Verdict eqcheck/unchanged.out; \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' eqcheck/unchanged.out; then \
	    echo "equivalence-final-bad: the netlist without the change passed"; exit 1; \
	fi; \
	echo "equivalence-final-bad: the netlist without the change was refused"
