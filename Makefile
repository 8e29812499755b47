THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
FLOW_BUILD := $(BUILD)/flow
NETLIST := $(BUILD)/synth/horsham_sue.v
SIGNOFF := signoff/horsham_sue.toml

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
FLOW_SETTINGS := flow/config.tcl flow/libraries.tcl flow/timing.tcl $(LAYOUT_SETTINGS)

export NETLIST FLOW_BUILD THREADS
export SDC_FILE := constraints/func.sdc

.PHONY: all synth floorplan place picture early eqcheck check-floorplan check-floorplan-bad \
	bench ci ci-steps cts route gds signoff clean FORCE

all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, whatever their dates.
# Each stamp holds the inputs' checksums and is rewritten only when these differ.
define content_stamp
$(BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl))
$(eval $(call content_stamp,grid,$(FLOW_BUILD)/floorplan.odb $(FLOW_SETTINGS) flow/grid.tcl))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/grid.odb $(FLOW_SETTINGS) $(SDC) flow/place.tcl))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/place.odb $(FLOW_SETTINGS) $(SDC) flow/cts.tcl))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/cts.odb $(FLOW_SETTINGS) $(SDC) flow/route.tcl))
$(eval $(call content_stamp,finish,$(FLOW_BUILD)/route.odb $(FLOW_SETTINGS) $(SDC) flow/finish.tcl))

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(BUILD)/stamps/synth.sha256
	rm -rf $(BUILD)/synth/stages
	$(call synthesize,$(BUILD)/synth,$(SDC_FILE),$(RTL))

# LAYOUT
floorplan: $(FLOW_BUILD)/grid.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sha256
	@mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

$(FLOW_BUILD)/grid.odb: $(BUILD)/stamps/grid.sha256
	$(call layout,flow/grid.tcl,$(FLOW_BUILD)/grid.log)

$(FLOW_BUILD)/place.odb: $(BUILD)/stamps/place.sha256
	$(call layout,flow/place.tcl,$(FLOW_BUILD)/place.log)

$(FLOW_BUILD)/cts.odb: $(BUILD)/stamps/cts.sha256
	$(call layout,flow/cts.tcl,$(FLOW_BUILD)/cts.log)

$(FLOW_BUILD)/route.odb: $(BUILD)/stamps/route.sha256
	$(call layout,flow/route.tcl,$(FLOW_BUILD)/route.log)

$(FLOW_BUILD)/final.odb: $(BUILD)/stamps/finish.sha256
	$(call layout,flow/finish.tcl,$(FLOW_BUILD)/finish.log)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
		-rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2

picture: $(FLOW_BUILD)/place.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb scripts/picture.tcl
	DEF=$(FLOW_BUILD)/place.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl \
		> $(FLOW_BUILD)/picture.log 2>&1

# CHECKS
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF) --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff_early -j $(THREADS)

eqcheck: $(FLOW_BUILD)/place.odb
	$(call prove,$(FLOW_BUILD)/place.v,$(BUILD)/synth/stages,$(BUILD)/equivalence,$(RTL))

check-floorplan: $(FLOW_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --settings flow/config.tcl

# The floorplan check must fail on a layout that breaks its targets, by its
# own verdict and not by a crash.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/place.def --settings flow/config.tcl \
		> $(BUILD)/bad_floorplan.txt; status=$$?; cat $(BUILD)/bad_floorplan.txt; \
	if [ $$status -eq 1 ] && grep -qE '^Floorplan check: [0-9]+ items pass, [1-9][0-9]* fail$$' $(BUILD)/bad_floorplan.txt; then \
		echo "check-floorplan-bad: the wrong floorplan fails, as it must"; \
	else echo "check-floorplan-bad: the check did not fail the wrong floorplan"; false; fi

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff_bench -j $(THREADS)

# The committed cases must be exactly what the model generates.
cases:
	python3 model/gen_cases.py --check

# LANES = 2 is built from a copy of the testbench with the parameter set,
# because the sign-off bench instantiates the block as it ships.
LANES2_CASES := dual_retire dual_reuse
bench-lanes2:
	@mkdir -p $(BUILD)/bench_lanes2
	sed -e 's/^  horsham_sue dut (/  horsham_sue #(.LANES(2)) dut (/' \
		-e 's/^  int    bench_lanes    = 1;/  int    bench_lanes    = 2;/' tb/horsham_sue_tb.sv > $(BUILD)/bench_lanes2/horsham_sue_tb.sv
	grep -q 'LANES(2)' $(BUILD)/bench_lanes2/horsham_sue_tb.sv
	scripts/build_bench.sh $(BUILD)/bench_lanes2 $(THREADS) $(RTL) $(BUILD)/bench_lanes2/horsham_sue_tb.sv
	for name in $(LANES2_CASES); do \
		$(BUILD)/bench_lanes2/obj/bench +case=$$name +period_ns=7.512 > $(BUILD)/bench_lanes2/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BUILD)/bench_lanes2/$$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || exit 1; \
	done

# LOCKSTEP
# The first frozen candidate. Every later RTL must deliver the workload's
# beats in exactly the same cycles.
FROZEN_COMMIT ?=

lockstep:
	@test -n "$(FROZEN_COMMIT)" || (echo "lockstep: no frozen commit is named"; false)
	scripts/lockstep.sh $(FROZEN_COMMIT) $(BUILD)/lockstep $(THREADS) rtl workload

# The comparison must fail when one beat of the trace leaves a cycle late.
lockstep-bad: lockstep
	awk 'NR == 100 { $$2 = $$2 + 1 } { print }' $(BUILD)/lockstep/current.trace > $(BUILD)/lockstep/late.trace
	if scripts/compare_traces.sh $(BUILD)/lockstep/frozen.trace $(BUILD)/lockstep/late.trace; then \
		echo "lockstep-bad: the late beat was not found"; false; \
	else echo "lockstep-bad: the late beat fails, as it must"; fi

CI_STEPS := cases bench bench-lanes2 place check-floorplan check-floorplan-bad early eqcheck

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

signoff: $(FLOW_BUILD)/final.gds
	signoff run $(SIGNOFF) -j $(THREADS)

clean:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(BUILD)/stamps $(BUILD)/equivalence $(BUILD)/signoff_early $(BUILD)/signoff_bench
