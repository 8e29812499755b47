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
FLOW_SETTINGS := flow/config.tcl flow/libraries.tcl flow/timing.tcl flow/reserve.tcl $(LAYOUT_SETTINGS)

export NETLIST FLOW_BUILD THREADS
export SDC_FILE := constraints/func.sdc

# CORE PERIOD
# The constraints take the core period from the design file's clk entry.
core_period = $(shell python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' $(1))
export CORE_PERIOD := $(call core_period,design.json)

.PHONY: all synth floorplan place picture early equivalence check-floorplan check-floorplan-bad \
	check-floorplan-routed bench ci ci-steps ci-lanes cts route eco-timing gds views scan-shift scan-shift-bad \
	reset-x reset-x-bad signoff eco-sources eco-cases eco-bench eco-bench-lanes2 eco-lockstep eco-synth eco-layout eco-scan-shift eco-reset-x eco-check-floorplan \
	eco-check-places eco-check-places-bad eco-views eco-path density eco-density eco-cells-density eco-masks eco-functional validate \
	eco-cells-scan-shift eco-cells-reset-x eco-cells-check-floorplan eco-cells-check-places eco-cells-check-places-bad \
	eco-cells-views eco-cells-masks clean FORCE

all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, whatever their dates.
# Each stamp holds the inputs' checksums and is rewritten only when these differ.
define content_stamp
$(BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk design.json))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl))
$(eval $(call content_stamp,grid,$(FLOW_BUILD)/floorplan.odb $(FLOW_SETTINGS) flow/grid.tcl))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/grid.odb $(FLOW_SETTINGS) $(SDC) flow/place.tcl flow/spares.tcl))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/place.odb $(FLOW_SETTINGS) $(SDC) flow/cts.tcl flow/sram_report.tcl))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/cts.odb $(FLOW_SETTINGS) $(SDC) flow/route.tcl))
$(eval $(call content_stamp,eco_timing,$(FLOW_BUILD)/route.odb $(FLOW_SETTINGS) $(SDC) flow/parasitics.tcl flow/eco_timing.tcl))
$(eval $(call content_stamp,finish,$(FLOW_BUILD)/eco_timing.odb $(FLOW_SETTINGS) $(SDC) flow/parasitics.tcl flow/finish.tcl))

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
eco-timing: $(FLOW_BUILD)/eco_timing.odb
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

$(FLOW_BUILD)/eco_timing.odb: $(BUILD)/stamps/eco_timing.sha256
	$(call layout,flow/eco_timing.tcl,$(FLOW_BUILD)/eco_timing.log)

$(FLOW_BUILD)/final.odb: $(BUILD)/stamps/finish.sha256
	$(call layout,flow/finish.tcl,$(FLOW_BUILD)/finish.log)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
		-rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		-rd pdk_dir=$(PDK_ROOT)/ihp-sg13g2

# Pictures are drawn from the DEF: macros, cell density and muted routing,
# without filler cells or supply straps.
LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEFS := $(addprefix --lef $(LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

picture: $(FLOW_BUILD)/place.png $(FLOW_BUILD)/route.png $(BUILD)/eco/flow/route.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(FLOW_BUILD)/place.def $(PICTURE_LEFS) --no-routing --width 800 --output $@

$(FLOW_BUILD)/route.png: $(FLOW_BUILD)/final.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(FLOW_BUILD)/final.def $(PICTURE_LEFS) --width 800 --output $@

$(BUILD)/eco/flow/route.png: $(BUILD)/eco/flow/final.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(BUILD)/eco/flow/final.def $(PICTURE_LEFS) --width 800 --output $@

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own. Both
# revisions get the same set, from their own layout folders.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
view_files = $(addprefix $(1)/horsham_sue,.lef .v .gds $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc)) $(1)/lockstep.txt
VIEW_FILES := $(call view_files,$(VIEWS))

# $(call hand_off_views,VIEWS_DIR,LAYOUT_DIR)
define hand_off_views
$(1)/horsham_sue_%.lib: $(2)/final.odb flow/views.tcl $(SDC)
	@mkdir -p $$(@D)
	CORNER=$$* VIEWS=$(1) FLOW_BUILD=$(2) $$(call layout,flow/views.tcl,$(1)/views_$$*.log)

$(1)/horsham_sue.lef: $(1)/horsham_sue_slow.lib
	test -s $$@

$(1)/horsham_sue_%.sdc: $(2)/final.odb flow/mode_sdc.tcl $(SDC)
	@mkdir -p $$(@D)
	MODE=$$* VIEWS=$(1) FLOW_BUILD=$(2) $$(call layout,flow/mode_sdc.tcl,$(1)/sdc_$$*.log)

$(1)/horsham_sue_%.spef: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final_$$*.spef $$@

$(1)/horsham_sue.v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(1)/horsham_sue.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call hand_off_views,$(VIEWS),$(FLOW_BUILD)))

views: $(VIEW_FILES)

# The lockstep result goes with the views: the RTL against the first frozen
# candidate, beat for beat on the sustained workload.
$(VIEWS)/lockstep.txt: $(RTL) tb/horsham_sue_tb.sv tests/cases/workload.stim scripts/lockstep.sh scripts/compare_traces.sh
	@mkdir -p $(@D)
	@test -n "$(FROZEN_COMMIT)" || (echo "lockstep: no frozen commit is named"; false)
	scripts/lockstep.sh $(FROZEN_COMMIT) $(BUILD)/lockstep $(THREADS) rtl workload > $(VIEWS)/lockstep.log 2>&1 \
		|| (tail -5 $(VIEWS)/lockstep.log; false)
	grep -E '^(compare_traces|lockstep):' $(VIEWS)/lockstep.log > $@

# DENSITY
# The kit's density rules on each revision's GDS, for the chip top's fill.
# The block draws no fill, so this is information and not a sign-off check.
PYTHON_EXE ?= python3

density: $(BUILD)/density/density.txt

$(BUILD)/density/density.txt: $(FLOW_BUILD)/final.gds scripts/density.py
	$(PYTHON_EXE) scripts/density.py --gds $< --out $(@D) --threads $(THREADS) > $(@D).log 2>&1 || (tail -5 $(@D).log; false)

eco-density: $(BUILD)/eco/density/density.txt

$(BUILD)/eco/density/density.txt: $(BUILD)/eco/flow/final.gds scripts/density.py
	$(PYTHON_EXE) scripts/density.py --gds $< --out $(@D) --threads $(THREADS) > $(@D).log 2>&1 || (tail -5 $(@D).log; false)

# The functional form's layout, named by path since FUNCTIONAL is set below.
eco-cells-density: $(BUILD)/eco/functional/density/density.txt

$(BUILD)/eco/functional/density/density.txt: $(BUILD)/eco/functional/flow/final.gds scripts/density.py
	$(PYTHON_EXE) scripts/density.py --gds $< --out $(@D) --threads $(THREADS) > $(@D).log 2>&1 || (tail -5 $(@D).log; false)

# TWO-LANE DERIVATIVE
# horsham_sue_l2 is the same top with LANES = 2, set by the define in its
# design file. It is built from the same RTL and stage scripts, with its own
# settings in flow/l2.tcl after flow/config.tcl, in a build folder of its own.
L2 := $(BUILD)/l2
L2_FLOW := $(L2)/flow
L2_NETLIST := $(L2)/synth/horsham_sue.v
L2_DESIGN := designs/l2.json
L2_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join("%s=%s" % item for item in json.load(open(sys.argv[1]))["defines"].items()))' $(L2_DESIGN))
L2_SETTINGS := $(FLOW_SETTINGS) flow/l2.tcl
L2_SOURCES := $(L2)/src
L2_OWN_CHECKS := l2-scan-shift l2-reset-x l2-check-floorplan-routed l2-hold-cells l2-sram-clocks l2-clock-report \
	l2-hold-cells-bad l2-scan-wiring l2-scan-wiring-bad l2-port-hold l2-port-hold-bad l2-digit-slack l2-digit-slack-bad \
	l2-power-units
SIGNOFF_L2 := signoff/horsham_sue_l2.toml

.PHONY: l2-synth l2-floorplan l2-place l2-cts l2-route l2-gds l2-views l2-bench-source l2-cases
$(L2)/%: NETLIST := $(L2_NETLIST)
$(L2)/%: FLOW_BUILD := $(L2_FLOW)
$(L2)/%: export FLOW_DERIVATIVE := flow/l2.tcl

$(eval $(call content_stamp,l2_synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(L2_DESIGN)))
$(eval $(call content_stamp,l2_floorplan,$(L2_NETLIST) $(L2_SETTINGS) flow/floorplan.tcl))
$(eval $(call content_stamp,l2_grid,$(L2_FLOW)/floorplan.odb $(L2_SETTINGS) flow/grid.tcl))
$(eval $(call content_stamp,l2_place,$(L2_FLOW)/grid.odb $(L2_SETTINGS) $(SDC) flow/place.tcl flow/spares.tcl))
$(eval $(call content_stamp,l2_cts,$(L2_FLOW)/place.odb $(L2_SETTINGS) $(SDC) flow/cts.tcl flow/sram_report.tcl))
$(eval $(call content_stamp,l2_route,$(L2_FLOW)/cts.odb $(L2_SETTINGS) $(SDC) flow/route.tcl))
$(eval $(call content_stamp,l2_eco_timing,$(L2_FLOW)/route.odb $(L2_SETTINGS) $(SDC) flow/parasitics.tcl flow/eco_timing.tcl))
$(eval $(call content_stamp,l2_finish,$(L2_FLOW)/eco_timing.odb $(L2_SETTINGS) $(SDC) flow/parasitics.tcl flow/finish.tcl))

l2-synth: $(L2_NETLIST)
l2-floorplan: $(L2_FLOW)/grid.odb
l2-place: $(L2_FLOW)/place.odb
l2-cts: $(L2_FLOW)/cts.odb
l2-route: $(L2_FLOW)/route.odb
l2-gds: $(L2_FLOW)/final.gds

$(L2_NETLIST): $(BUILD)/stamps/l2_synth.sha256
	rm -rf $(L2)/synth/stages
	$(call synthesize,$(L2)/synth,$(SDC_FILE),$(RTL),$(L2_DEFINES))

$(L2_FLOW)/floorplan.odb: $(BUILD)/stamps/l2_floorplan.sha256
	@mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(L2_FLOW)/floorplan.log)

$(L2_FLOW)/grid.odb: $(BUILD)/stamps/l2_grid.sha256
	$(call layout,flow/grid.tcl,$(L2_FLOW)/grid.log)

$(L2_FLOW)/place.odb: $(BUILD)/stamps/l2_place.sha256
	$(call layout,flow/place.tcl,$(L2_FLOW)/place.log)

$(L2_FLOW)/cts.odb: $(BUILD)/stamps/l2_cts.sha256
	$(call layout,flow/cts.tcl,$(L2_FLOW)/cts.log)

$(L2_FLOW)/route.odb: $(BUILD)/stamps/l2_route.sha256
	$(call layout,flow/route.tcl,$(L2_FLOW)/route.log)

$(L2_FLOW)/eco_timing.odb: $(BUILD)/stamps/l2_eco_timing.sha256
	$(call layout,flow/eco_timing.tcl,$(L2_FLOW)/eco_timing.log)

$(L2_FLOW)/final.odb: $(BUILD)/stamps/l2_finish.sha256
	$(call layout,flow/finish.tcl,$(L2_FLOW)/finish.log)

$(L2_FLOW)/final.gds: $(L2_FLOW)/final.odb scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
		-rd def_file=$(L2_FLOW)/final.def -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		-rd pdk_dir=$(PDK_ROOT)/ihp-sg13g2

$(L2_FLOW)/place.png: $(L2_FLOW)/place.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(L2_FLOW)/place.def $(PICTURE_LEFS) --no-routing --width 800 --output $@

$(L2_FLOW)/route.png: $(L2_FLOW)/final.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(L2_FLOW)/final.def $(PICTURE_LEFS) --width 800 --output $@

# The derivative's cases must be exactly what the model builds for two lanes.
l2-cases:
	python3 model/gen_cases.py --lanes 2 --check

# The floorplan check reads the derivative's settings after the common ones.
L2_CHECK_SETTINGS := --settings flow/config.tcl --settings flow/l2.tcl

.PHONY: l2-check-floorplan l2-check-floorplan-bad l2-check-floorplan-routed
l2-check-floorplan: $(L2_FLOW)/place.odb
	python3 scripts/check_floorplan.py --def $(L2_FLOW)/place.def $(L2_CHECK_SETTINGS)

l2-check-floorplan-routed: $(L2_FLOW)/final.odb
	python3 scripts/check_floorplan.py --def $(L2_FLOW)/final.def $(L2_CHECK_SETTINGS)

# The wrong two-lane floorplan must fail by the check's own verdict, and its
# lane regions and its digit copies, placed outside them, must be among the
# items that fail.
l2-check-floorplan-bad:
	@mkdir -p $(L2)
	@python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan_l2/place.def $(L2_CHECK_SETTINGS) \
		> $(L2)/bad_floorplan.txt; status=$$?; cat $(L2)/bad_floorplan.txt; \
	if [ $$status -eq 1 ] && grep -qE '^Floorplan check: [0-9]+ items pass, [1-9][0-9]* fail$$' $(L2)/bad_floorplan.txt \
		&& grep -q '^FAIL  lane regions:' $(L2)/bad_floorplan.txt && grep -q '^FAIL  digit copies:' $(L2)/bad_floorplan.txt; then \
		echo "l2-check-floorplan-bad: the wrong two-lane floorplan fails, as it must"; \
	else echo "l2-check-floorplan-bad: the check did not fail the wrong two-lane floorplan"; false; fi

# The derivative's bench is the locked testbench with two substitutions,
# each of which must hit exactly once: bench_lanes set to 2, and the reset
# value of ID, whose bits 15:8 carry LANES. The copy may differ from the
# locked bench in nothing else.
$(L2_SOURCES)/tb/horsham_sue_tb.sv: tb/horsham_sue_tb.sv
	@mkdir -p $(@D)
	sed -e 's/^  int    bench_lanes    = 1;/  int    bench_lanes    = 2;/' \
		-e 's/^      return 32.h5355_0100;/      return 32'"'"'h5355_0200;/' $< > $@.part
	[ $$(grep -c '^  int    bench_lanes    = 2;' $@.part) -eq 1 ]
	[ $$(grep -c "^      return 32'h5355_0200;" $@.part) -eq 1 ]
	[ $$(diff $< $@.part | grep -c '^[<>]') -eq 4 ]
	mv $@.part $@

# The four-state reset bench reads ID as well: the same substitution.
$(L2_SOURCES)/tb/reset_x_tb.sv: tb/reset_x_tb.sv
	@mkdir -p $(@D)
	sed -e 's/^    if (data !== 32.h5355_0100)/    if (data !== 32'"'"'h5355_0200)/' $< > $@.part
	[ $$(grep -c "^    if (data !== 32'h5355_0200)" $@.part) -eq 1 ]
	[ $$(diff $< $@.part | grep -c '^[<>]') -eq 2 ]
	mv $@.part $@

l2-bench-source: $(L2_SOURCES)/tb/horsham_sue_tb.sv

# Every case of tests/cases/l2 on the derivative's bench, built from the RTL
# with the design file's defines: the twelve runs of the sign-off bench, the
# five of its extra bench, and any case that neither lists.
L2_CASES_RUN := $(L2)/cases_run
.PHONY: l2-bench-cases
l2-bench-cases: $(L2_SOURCES)/tb/horsham_sue_tb.sv
	@mkdir -p $(L2_CASES_RUN)
	scripts/build_bench.sh $(L2_CASES_RUN) $(THREADS) $(addprefix +define+,$(L2_DEFINES)) $(RTL) $<
	@names=$$(ls tests/cases/l2/*.stim | sed 's#.*/##; s#\.stim$$##'); \
	[ -n "$$names" ] || { echo "l2-bench-cases: no case in tests/cases/l2"; exit 1; }; \
	failed=0; \
	for name in $$names; do \
		$(L2_CASES_RUN)/obj/bench +case=$$name +case_dir=tests/cases/l2 +period_ns=7.512 > $(L2_CASES_RUN)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(L2_CASES_RUN)/$$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed -eq 0 ]

# The derivative's views and its own checks on the routed layout. The
# lockstep runs the two-lane workload, order and stranded on the current RTL
# against the mended RTL frozen before any change for timing.
L2_FROZEN_COMMIT := f98642f
L2_LOCKSTEP_CASES := workload order stranded
L2_VIEWS := $(L2)/views
$(eval $(call hand_off_views,$(L2_VIEWS),$(L2_FLOW)))

l2-views: $(call view_files,$(L2_VIEWS))

$(L2_VIEWS)/lockstep.txt: $(RTL) $(L2_SOURCES)/tb/horsham_sue_tb.sv $(foreach name,$(L2_LOCKSTEP_CASES),tests/cases/l2/$(name).stim) \
		scripts/lockstep.sh scripts/compare_traces.sh
	@mkdir -p $(@D)
	rm -f $@.part
	for name in $(L2_LOCKSTEP_CASES); do \
		FROZEN_DEFINES='$(L2_DEFINES)' CURRENT_DEFINES='$(L2_DEFINES)' scripts/lockstep.sh $(L2_FROZEN_COMMIT) $(L2_VIEWS)/lockstep/$$name \
			$(THREADS) rtl $$name $(L2_SOURCES)/tb/horsham_sue_tb.sv tests/cases/l2 > $(L2_VIEWS)/lockstep_$$name.log 2>&1 \
			|| { tail -5 $(L2_VIEWS)/lockstep_$$name.log; exit 1; }; \
		grep -E '^(compare_traces|lockstep):' $(L2_VIEWS)/lockstep_$$name.log >> $@.part; \
	done
	mv $@.part $@

# Release 1.4's derivative RTL against the present one, on the two-lane
# workload: the beats matched by pixel, and each difference traced by the
# model to the rule that makes it. Release 1.4's lane is replaced by the
# present one, which differs from it only by the rounded residual update, so
# that the two sides differ by the dispatcher's rules alone. Release 1.4's side
# runs its own workload case, whose stimulus differs only in the read data of
# one status read, against the model under that release's rules, on the bench
# with that release's ID. Then order, stranded and frame_drop must fail on
# release 1.4's RTL.
RELEASE_14 := c26e90b
LANE_BEFORE_MEND := 5c3386d
L2_COMPARE := $(L2)/compare_r14
.PHONY: l2-compare-r14
l2-compare-r14: $(L2_SOURCES)/tb/horsham_sue_tb.sv
	rm -rf $(L2_COMPARE)
	mkdir -p $(L2_COMPARE)/r14
	git archive $(RELEASE_14) rtl tests/cases/l2 | tar -x -C $(L2_COMPARE)/r14
	git diff --quiet $(RELEASE_14) $(LANE_BEFORE_MEND) -- rtl/solver_lane.sv
	cp rtl/solver_lane.sv $(L2_COMPARE)/r14/rtl/solver_lane.sv
	python3 scripts/expected_from_model.py --model model --release-14-rules --stim $(L2_COMPARE)/r14/tests/cases/l2/workload.stim \
		--out $(L2_COMPARE)/r14/tests/cases/l2/workload.exp
	sed -e 's/^  int    bench_lanes    = 1;/  int    bench_lanes    = 2;/' tb/horsham_sue_tb.sv > $(L2_COMPARE)/r14_tb.sv
	[ $$(diff tb/horsham_sue_tb.sv $(L2_COMPARE)/r14_tb.sv | grep -c '^[<>]') -eq 2 ]
	scripts/build_bench.sh $(L2_COMPARE)/r14_bench $(THREADS) +define+HORSHAM_SUE_LANES=2 $(L2_COMPARE)/r14/rtl/*.sv $(L2_COMPARE)/r14_tb.sv
	scripts/build_bench.sh $(L2_COMPARE)/current_bench $(THREADS) $(addprefix +define+,$(L2_DEFINES)) $(RTL) $<
	$(L2_COMPARE)/r14_bench/obj/bench +case=workload +case_dir=$(L2_COMPARE)/r14/tests/cases/l2 +trace +period_ns=7.512 > $(L2_COMPARE)/r14.log 2>&1 || true
	grep -qx 'BENCH PASS' $(L2_COMPARE)/r14.log
	$(L2_COMPARE)/current_bench/obj/bench +case=workload +case_dir=tests/cases/l2 +trace +period_ns=7.512 > $(L2_COMPARE)/current.log 2>&1 || true
	grep -qx 'BENCH PASS' $(L2_COMPARE)/current.log
	grep '^TRACE ' $(L2_COMPARE)/r14.log > $(L2_COMPARE)/r14.trace
	grep '^TRACE ' $(L2_COMPARE)/current.log > $(L2_COMPARE)/current.trace
	python3 scripts/compare_by_pixel.py $(L2_COMPARE)/r14.trace $(L2_COMPARE)/current.trace --stim tests/cases/l2/workload.stim | tee $(L2_COMPARE)/compare.txt
	@for name in order stranded frame_drop; do \
		$(L2_COMPARE)/r14_bench/obj/bench +case=$$name +case_dir=tests/cases/l2 +period_ns=7.512 > $(L2_COMPARE)/r14_$$name.log 2>&1; \
		first=$$(grep -m1 '^ERROR' $(L2_COMPARE)/r14_$$name.log); \
		if grep -qx 'BENCH FAIL' $(L2_COMPARE)/r14_$$name.log && [ -n "$$first" ]; then \
			echo "$$name fails on release 1.4's RTL, first at: $$first"; \
		else echo "l2-compare-r14: $$name does not fail on release 1.4's RTL"; exit 1; fi; \
	done

.PHONY: l2-bench
l2-bench: $(L2_SOURCES)/tb/horsham_sue_tb.sv
	signoff run $(SIGNOFF_L2) --only lock,design,bench,coverage,mutants --out $(L2)/signoff_bench -j $(THREADS)

.PHONY: l2-lockstep l2-early l2-scan-shift l2-reset-x l2-hold-cells l2-sram-clocks l2-clock-report clock-report signoff-l2
l2-lockstep: $(L2_VIEWS)/lockstep.txt
	cat $<

l2-early: $(L2_FLOW)/place.odb
	signoff run $(SIGNOFF_L2) --early $(L2_FLOW)/place.def --out $(L2)/signoff_early -j $(THREADS)

l2-scan-shift: $(L2_FLOW)/final.odb scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(L2)/scan
	python3 scripts/scan_chains.py --netlist $(L2_FLOW)/final.v --header $(L2)/scan/chains.svh
	$(call simulate,scan_shift_tb,$(L2)/scan/shift.log,-I $(L2)/scan $(GATE_MODELS) $(L2_FLOW)/final.v tb/scan_shift_tb.sv); \
	status=$$?; tail -3 $(L2)/scan/shift.log; [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(L2)/scan/shift.log

l2-reset-x: $(L2_FLOW)/final.odb $(L2_SOURCES)/tb/reset_x_tb.sv
	@mkdir -p $(L2)/reset_x
	$(call simulate,reset_x_tb,$(L2)/reset_x/reset_x.log,$(GATE_MODELS) $(L2_FLOW)/final.v $(L2_SOURCES)/tb/reset_x_tb.sv); \
	status=$$?; tail -3 $(L2)/reset_x/reset_x.log; [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(L2)/reset_x/reset_x.log

l2-hold-cells: $(L2_FLOW)/hold_cells.txt

# The derivative's targets: at most 425 hold cells, and on scan inputs at
# most one repaired step in each chain that holds Gram digit registers,
# since those take the earliest clock leaves.
L2_DIGIT_REGISTERS := ^u_solver_core\.u_gram_fetch\.(lower|upper)_digits
$(L2_FLOW)/hold_cells.txt: $(L2_FLOW)/final.v scripts/hold_cells.py scripts/scan_chains.py
	python3 scripts/hold_cells.py --netlist $< --at-most 425 --scan-step-registers '$(L2_DIGIT_REGISTERS)' \
		> $@.part || (cat $@.part; rm -f $@.part; false)
	mv $@.part $@
	cat $@

# Hold on the pixel inputs at sign-off at least +0.020 ns in the derivative,
# where sign-off itself asks for zero or more.
.PHONY: l2-port-hold l2-port-hold-bad
l2-port-hold: $(BUILD)/signoff/horsham_sue_l2/report.json scripts/port_hold.py
	python3 scripts/port_hold.py --signoff $(BUILD)/signoff/horsham_sue_l2 --prefix pix_ --floor 0.020

# Against a floor of 0.1 ns the check must fail.
l2-port-hold-bad: $(BUILD)/signoff/horsham_sue_l2/report.json scripts/port_hold.py
	@if python3 scripts/port_hold.py --signoff $(BUILD)/signoff/horsham_sue_l2 --prefix pix_ --floor 0.1 > $(L2)/port_hold_bad.txt; then \
		echo "l2-port-hold-bad: a floor of 0.1 ns did not fail"; false; \
	elif grep -q '^FAIL  hold of pix_' $(L2)/port_hold_bad.txt; then \
		grep '^FAIL' $(L2)/port_hold_bad.txt; echo "l2-port-hold-bad: a floor of 0.1 ns fails, as it must"; \
	else echo "l2-port-hold-bad: the check stopped without its verdict"; false; fi

# The derivative's scan steps, summed, at most 1.25 times those of its
# chains in placement order, as stitched before the tree.
.PHONY: l2-scan-wiring l2-scan-wiring-bad
l2-scan-wiring: $(L2_FLOW)/final.odb scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $(L2_FLOW)/final.v --header $(L2)/scan_wiring.svh --def $(L2_FLOW)/final.def \
		--placed $(L2_FLOW)/place.v $(L2_FLOW)/place.def --wiring-ratio 1.25 | grep -E '^(scan steps|placement|PASS|FAIL)'

# Against a ratio of 1.0, which no reordered chain meets, the check must fail.
l2-scan-wiring-bad: $(L2_FLOW)/final.odb scripts/scan_chains.py
	@if python3 scripts/scan_chains.py --netlist $(L2_FLOW)/final.v --header $(L2)/scan_wiring_bad.svh --def $(L2_FLOW)/final.def \
		--placed $(L2_FLOW)/place.v $(L2_FLOW)/place.def --wiring-ratio 1.0 > $(L2)/scan_wiring_bad.txt; then \
		echo "l2-scan-wiring-bad: a ratio of 1.0 did not fail"; false; \
	elif grep -q '^FAIL  scan wiring:' $(L2)/scan_wiring_bad.txt; then \
		grep '^FAIL' $(L2)/scan_wiring_bad.txt; echo "l2-scan-wiring-bad: a ratio of 1.0 fails, as it must"; \
	else echo "l2-scan-wiring-bad: the check stopped without its verdict"; false; fi

# With the register-port registers named instead, every repaired scan step
# lies in a chain without them, and the check must fail.
.PHONY: l2-hold-cells-bad
l2-hold-cells-bad: $(L2_FLOW)/final.v scripts/hold_cells.py scripts/scan_chains.py
	@if python3 scripts/hold_cells.py --netlist $< --scan-step-registers '^u_cfg_port\.' > $(L2)/hold_cells_bad.txt; then \
		echo "l2-hold-cells-bad: repaired steps outside the named chains did not fail"; false; \
	elif grep -qE '^FAIL  repaired scan steps: [0-9]+ in all; chain' $(L2)/hold_cells_bad.txt; then \
		grep '^FAIL' $(L2)/hold_cells_bad.txt; echo "l2-hold-cells-bad: repaired steps outside the named chains fail, as they must"; \
	else echo "l2-hold-cells-bad: the check stopped without its verdict"; tail -3 $(L2)/hold_cells_bad.txt; false; fi

l2-sram-clocks: $(L2_FLOW)/sram_clocks.rpt

l2-clock-report: $(L2_FLOW)/clock_report.rpt

$(L2_FLOW)/clock_report.rpt: $(L2_FLOW)/final.odb flow/clock_report.tcl $(BUILD)/signoff/horsham_sue_l2/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue_l2/parasitics $(call layout,flow/clock_report.tcl,$@)
	sed -n '/^corner/,$$p' $@

clock-report: $(FLOW_BUILD)/clock_report.rpt

# Setup slack of the paths that each lane's Gram digit copy launches, at the
# slow corner on sign-off's parasitics, and the same for the base.
.PHONY: l2-digit-slack digit-slack l2-power-units
l2-digit-slack: $(L2_FLOW)/digit_slack.rpt
digit-slack: $(FLOW_BUILD)/digit_slack.rpt

$(L2_FLOW)/digit_slack.rpt: $(L2_FLOW)/final.odb flow/digit_slack.tcl $(BUILD)/signoff/horsham_sue_l2/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue_l2/parasitics $(call layout,flow/digit_slack.tcl,$@.part)
	@mv $@.part $@
	grep -E '^(digit copy|early gate|PASS|FAIL)' $@

# With a floor above every copy's slack the digit check must fail.
.PHONY: l2-digit-slack-bad
l2-digit-slack-bad: $(L2_FLOW)/final.odb flow/digit_slack.tcl $(BUILD)/signoff/horsham_sue_l2/report.json
	@if DIGIT_SLACK_FLOOR=5.0 PARASITICS=$(BUILD)/signoff/horsham_sue_l2/parasitics FLOW_BUILD=$(L2_FLOW) FLOW_DERIVATIVE=flow/l2.tcl \
		$(call layout,flow/digit_slack.tcl,$(L2)/digit_slack_bad.rpt) > /dev/null 2>&1; then \
		echo "l2-digit-slack-bad: a floor of 5 ns did not fail"; false; \
	elif grep -q '^FAIL  digit slack:' $(L2)/digit_slack_bad.rpt; then \
		grep '^FAIL' $(L2)/digit_slack_bad.rpt; echo "l2-digit-slack-bad: a floor of 5 ns fails, as it must"; \
	else echo "l2-digit-slack-bad: the check stopped without its verdict"; tail -5 $(L2)/digit_slack_bad.rpt; false; fi

$(FLOW_BUILD)/digit_slack.rpt: $(FLOW_BUILD)/final.odb flow/digit_slack.tcl $(BUILD)/signoff/horsham_sue/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue/parasitics $(call layout,flow/digit_slack.tcl,$@.part)
	@mv $@.part $@
	grep -E '^(digit copy|early gate|PASS|FAIL)' $@

# Power by unit and by group, from the per-instance tables of the base's and
# the derivative's sign-off runs, each against the sum that sign-off gives.
# FLOW_BUILD names the derivative's folder in this rule, so the base's
# netlist is named by its path.
l2-power-units: $(L2_FLOW)/power_units.txt

$(L2_FLOW)/power_units.txt: scripts/power_units.py $(BUILD)/signoff/horsham_sue/report.json $(BUILD)/signoff/horsham_sue_l2/report.json
	python3 scripts/power_units.py --layout base $(BUILD)/signoff/horsham_sue/power/instances.tsv $(BUILD)/flow/final.v \
		--layout derivative $(BUILD)/signoff/horsham_sue_l2/power/instances.tsv $(L2_FLOW)/final.v --budget derivative 36.5 > $@.part \
		|| { cat $@.part; rm -f $@.part; false; }
	mv $@.part $@
	sed -n '/^derivative against base/,$$p' $@
	grep -E '^(PASS|FAIL)  power' $@

# The power of the base's and the derivative's routed layouts split by cause:
# the clock tree by buffer level and sink group, the registers by part with
# the scan steps' share of their output nets, and the logic by kind and net.
.PHONY: l2-power-split
TYPICAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
l2-power-split: $(L2_FLOW)/power_split.txt $(FLOW_BUILD)/power_split.txt

$(L2_FLOW)/power_split.txt: scripts/power_split.py $(BUILD)/signoff/horsham_sue_l2/report.json
	python3 scripts/power_split.py --instances $(BUILD)/signoff/horsham_sue_l2/power/instances.tsv --netlist $(L2_FLOW)/final.v \
		--def $(L2_FLOW)/final.def --spef $(BUILD)/signoff/horsham_sue_l2/parasitics/typ_1p20V_25C.spef \
		--liberty $(TYPICAL_LIBERTY) > $@.part || { cat $@.part; rm -f $@.part; false; }
	mv $@.part $@

$(FLOW_BUILD)/power_split.txt: scripts/power_split.py $(BUILD)/signoff/horsham_sue/report.json
	python3 scripts/power_split.py --instances $(BUILD)/signoff/horsham_sue/power/instances.tsv --netlist $(FLOW_BUILD)/final.v \
		--def $(FLOW_BUILD)/final.def --spef $(BUILD)/signoff/horsham_sue/parasitics/typ_1p20V_25C.spef \
		--liberty $(TYPICAL_LIBERTY) > $@.part || { cat $@.part; rm -f $@.part; false; }
	mv $@.part $@

$(FLOW_BUILD)/clock_report.rpt: $(FLOW_BUILD)/final.odb flow/clock_report.tcl $(BUILD)/signoff/horsham_sue/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue/parasitics $(call layout,flow/clock_report.tcl,$@)
	sed -n '/^corner/,$$p' $@

$(L2_FLOW)/sram_clocks.rpt: $(L2_FLOW)/final.odb flow/sram_clocks.tcl flow/sram_report.tcl $(BUILD)/signoff/horsham_sue_l2/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue_l2/parasitics $(call layout,flow/sram_clocks.tcl,$@)
	sed -n '/^worst slack/,$$p' $@

# 143 MHZ SPEED GRADE
# horsham_sue_143 is the base's function on the base's outline, synthesized
# and laid out for a 6.975 ns core period from its own design file, with its
# own settings in flow/g143.tcl after flow/config.tcl.
G143 := $(BUILD)/g143
G143_FLOW := $(G143)/flow
G143_NETLIST := $(G143)/synth/horsham_sue.v
G143_DESIGN := designs/g143.json
G143_PERIOD := $(call core_period,$(G143_DESIGN))
G143_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join("%s=%s" % item for item in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(G143_DESIGN))
G143_SETTINGS := $(FLOW_SETTINGS) flow/g143.tcl
G143_OWN_CHECKS := g143-scan-shift g143-reset-x g143-check-floorplan-routed g143-drop-in g143-drop-in-bad g143-wrong-period g143-hold-cells g143-sram-clocks \
	g143-clock-report g143-utilization g143-power-units g143-parasitics-net g143-parasitics-net-bad
SIGNOFF_143 := signoff/horsham_sue_143.toml

.PHONY: g143-synth g143-floorplan g143-place g143-cts g143-route g143-gds g143-views g143-bench g143-early \
	g143-lockstep g143-scan-shift g143-reset-x g143-check-floorplan g143-check-floorplan-routed g143-drop-in \
	g143-drop-in-bad g143-wrong-period g143-hold-cells g143-sram-clocks g143-clock-report g143-utilization g143-power-units g143-mutants \
	g143-path-groups signoff-143
$(G143)/%: NETLIST := $(G143_NETLIST)
$(G143)/%: FLOW_BUILD := $(G143_FLOW)
$(G143)/%: export FLOW_DERIVATIVE := flow/g143.tcl
$(G143)/%: export CORE_PERIOD := $(G143_PERIOD)

$(eval $(call content_stamp,g143_synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(G143_DESIGN)))
$(eval $(call content_stamp,g143_floorplan,$(G143_NETLIST) $(G143_SETTINGS) flow/floorplan.tcl))
$(eval $(call content_stamp,g143_grid,$(G143_FLOW)/floorplan.odb $(G143_SETTINGS) flow/grid.tcl))
$(eval $(call content_stamp,g143_place,$(G143_FLOW)/grid.odb $(G143_SETTINGS) $(SDC) $(G143_DESIGN) flow/place.tcl flow/spares.tcl))
$(eval $(call content_stamp,g143_cts,$(G143_FLOW)/place.odb $(G143_SETTINGS) $(SDC) $(G143_DESIGN) flow/cts.tcl flow/sram_report.tcl))
$(eval $(call content_stamp,g143_route,$(G143_FLOW)/cts.odb $(G143_SETTINGS) $(SDC) $(G143_DESIGN) flow/route.tcl))
$(eval $(call content_stamp,g143_eco_timing,$(G143_FLOW)/route.odb $(G143_SETTINGS) $(SDC) $(G143_DESIGN) flow/parasitics.tcl flow/eco_timing.tcl))
$(eval $(call content_stamp,g143_finish,$(G143_FLOW)/eco_timing.odb $(G143_SETTINGS) $(SDC) $(G143_DESIGN) flow/parasitics.tcl flow/finish.tcl))

g143-synth: $(G143_NETLIST)
g143-floorplan: $(G143_FLOW)/grid.odb
g143-place: $(G143_FLOW)/place.odb
g143-cts: $(G143_FLOW)/cts.odb
g143-route: $(G143_FLOW)/route.odb
g143-gds: $(G143_FLOW)/final.gds

$(G143_NETLIST): $(BUILD)/stamps/g143_synth.sha256
	rm -rf $(G143)/synth/stages
	$(call synthesize,$(G143)/synth,$(SDC_FILE),$(RTL),$(G143_DEFINES))

$(G143_FLOW)/floorplan.odb: $(BUILD)/stamps/g143_floorplan.sha256
	@mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(G143_FLOW)/floorplan.log)

$(G143_FLOW)/grid.odb: $(BUILD)/stamps/g143_grid.sha256
	$(call layout,flow/grid.tcl,$(G143_FLOW)/grid.log)

$(G143_FLOW)/place.odb: $(BUILD)/stamps/g143_place.sha256
	$(call layout,flow/place.tcl,$(G143_FLOW)/place.log)

$(G143_FLOW)/cts.odb: $(BUILD)/stamps/g143_cts.sha256
	$(call layout,flow/cts.tcl,$(G143_FLOW)/cts.log)

$(G143_FLOW)/route.odb: $(BUILD)/stamps/g143_route.sha256
	$(call layout,flow/route.tcl,$(G143_FLOW)/route.log)

$(G143_FLOW)/eco_timing.odb: $(BUILD)/stamps/g143_eco_timing.sha256
	$(call layout,flow/eco_timing.tcl,$(G143_FLOW)/eco_timing.log)

$(G143_FLOW)/final.odb: $(BUILD)/stamps/g143_finish.sha256
	$(call layout,flow/finish.tcl,$(G143_FLOW)/finish.log)

$(G143_FLOW)/final.gds: $(G143_FLOW)/final.odb scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
		-rd def_file=$(G143_FLOW)/final.def -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		-rd pdk_dir=$(PDK_ROOT)/ihp-sg13g2

# Worst path of each group and the 20 worst endpoints at the slow corner, on
# the placement with ideal clocks and on the routed layout with sign-off's
# parasitics.
g143-path-groups: $(G143_FLOW)/path_groups_place.rpt $(G143_FLOW)/path_groups_final.rpt

$(G143_FLOW)/path_groups_place.rpt: $(G143_FLOW)/place.odb flow/path_groups.tcl flow/timing.tcl
	STAGE=place $(call layout,flow/path_groups.tcl,$@)
	sed -n '/^group/,$$p' $@

$(G143_FLOW)/path_groups_final.rpt: $(G143_FLOW)/final.odb flow/path_groups.tcl flow/timing.tcl $(BUILD)/signoff/horsham_sue_143/report.json
	STAGE=final PARASITICS=$(BUILD)/signoff/horsham_sue_143/parasitics $(call layout,flow/path_groups.tcl,$@)
	sed -n '/^group/,$$p' $@

$(G143_FLOW)/place.png: $(G143_FLOW)/place.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(G143_FLOW)/place.def $(PICTURE_LEFS) --no-routing --width 800 --output $@

$(G143_FLOW)/route.png: $(G143_FLOW)/final.odb scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $(G143_FLOW)/final.def $(PICTURE_LEFS) --width 800 --output $@

# The grade's views, with its lockstep: the grade's RTL and defines against
# the first frozen candidate, beat for beat on the workload at its period.
G143_VIEWS := $(G143)/views
$(eval $(call hand_off_views,$(G143_VIEWS),$(G143_FLOW)))

g143-views: $(call view_files,$(G143_VIEWS))

$(G143_VIEWS)/lockstep.txt: $(RTL) $(G143_DESIGN) tb/horsham_sue_tb.sv tests/cases/workload.stim scripts/lockstep.sh scripts/compare_traces.sh
	@mkdir -p $(@D)
	CURRENT_DEFINES='$(G143_DEFINES)' PERIOD_NS=$(G143_PERIOD) scripts/lockstep.sh $(FROZEN_COMMIT) $(G143)/lockstep $(THREADS) rtl workload \
		> $(G143_VIEWS)/lockstep.log 2>&1 || (tail -5 $(G143_VIEWS)/lockstep.log; false)
	grep -E '^(compare_traces|lockstep):' $(G143_VIEWS)/lockstep.log > $@

g143-lockstep: $(G143_VIEWS)/lockstep.txt
	cat $<

# CI runs the grade's bench alone. The grade's RTL is the base's, whose
# coverage and mutants CI runs, so the grade's own are left to g143-mutants
# and to sign-off.
g143-bench:
	signoff run $(SIGNOFF_143) --only lock,design,bench --out $(G143)/signoff_bench -j $(THREADS)

g143-mutants:
	signoff run $(SIGNOFF_143) --only lock,design,bench,coverage,mutants --out $(G143)/signoff_mutants -j $(THREADS)

g143-early: $(G143_FLOW)/place.odb
	signoff run $(SIGNOFF_143) --early $(G143_FLOW)/place.def --out $(G143)/signoff_early -j $(THREADS)

# OWN CHECKS ON THE GRADE
G143_CHECK_SETTINGS := --settings flow/config.tcl --settings flow/g143.tcl

g143-check-floorplan: $(G143_FLOW)/place.odb
	python3 scripts/check_floorplan.py --def $(G143_FLOW)/place.def $(G143_CHECK_SETTINGS)

g143-check-floorplan-routed: $(G143_FLOW)/final.odb
	python3 scripts/check_floorplan.py --def $(G143_FLOW)/final.def $(G143_CHECK_SETTINGS)

# The grade takes the base's place on the chip top, so its routed layout
# must keep the base's die, core, pins and TopMetal1 supply straps, and its
# LEF the base's obstruction layers over the core and pin antenna statements.
g143-drop-in: $(G143_FLOW)/final.odb $(FLOW_BUILD)/final.odb $(G143_VIEWS)/horsham_sue.lef $(VIEWS)/horsham_sue.lef
	python3 scripts/check_floorplan.py --def $(G143_FLOW)/final.def $(G143_CHECK_SETTINGS) --drop-in $(FLOW_BUILD)/final.def \
		--lef $(G143_VIEWS)/horsham_sue.lef --drop-in-lef $(VIEWS)/horsham_sue.lef

# A copy of the grade with res_valid moved two tracks along the east edge
# and one TopMetal1 strap left out, and a copy of its LEF without the Metal5
# obstructions and without the antenna statements of clk, must fail by the
# check's own verdict, with its pins, straps, obstructions and antennas among
# the items that fail.
g143-drop-in-bad: $(G143_FLOW)/final.odb $(FLOW_BUILD)/final.odb $(G143_VIEWS)/horsham_sue.lef $(VIEWS)/horsham_sue.lef
	@mkdir -p $(G143)/drop_in_bad
	awk '/^ *- res_valid \+ NET /{pin = 1} pin && /FIXED/{$$5 += 2520; pin = 0} /^ *NEW TopMetal1 /{if (!strap++) next} {print}' \
		$(G143_FLOW)/final.def > $(G143)/drop_in_bad/final.def
	awk '/^  OBS/{obs = 1} obs && $$1 == "LAYER"{skip = $$2 == "Metal5"} obs && $$1 == "END"{obs = skip = 0} \
		$$1 == "PIN"{pin = $$2} skip || pin == "clk" && $$1 ~ /^ANTENNA/{next} {print}' \
		$(G143_VIEWS)/horsham_sue.lef > $(G143)/drop_in_bad/horsham_sue.lef
	@python3 scripts/check_floorplan.py --def $(G143)/drop_in_bad/final.def $(G143_CHECK_SETTINGS) --drop-in $(FLOW_BUILD)/final.def \
		--lef $(G143)/drop_in_bad/horsham_sue.lef --drop-in-lef $(VIEWS)/horsham_sue.lef \
		> $(G143)/drop_in_bad/check.txt; status=$$?; cat $(G143)/drop_in_bad/check.txt; \
	if [ $$status -eq 1 ] && grep -qE '^Floorplan check: [0-9]+ items pass, [1-9][0-9]* fail$$' $(G143)/drop_in_bad/check.txt \
		&& grep -q '^FAIL  drop-in pins:' $(G143)/drop_in_bad/check.txt && grep -q '^FAIL  drop-in straps:' $(G143)/drop_in_bad/check.txt \
		&& grep -q '^FAIL  drop-in obstructions:' $(G143)/drop_in_bad/check.txt && grep -q '^FAIL  drop-in antennas:' $(G143)/drop_in_bad/check.txt; then \
		echo "g143-drop-in-bad: the moved pin, the missing strap, the missing obstruction layer and the pin without antenna statements fail, as they must"; \
	else echo "g143-drop-in-bad: the check did not fail the bad copy"; false; fi

# A stage run by hand with the grade's settings and the base's period in the
# shell must stop in its settings, before it reads a database, and name both
# periods and the grade's design file.
g143-wrong-period:
	@rm -rf $(G143)/wrong_period
	@mkdir -p $(G143)/wrong_period
	@FLOW_DERIVATIVE=flow/g143.tcl CORE_PERIOD=$(CORE_PERIOD) FLOW_BUILD=$(G143)/wrong_period NETLIST=$(G143_NETLIST) \
		$(LAYOUT_RUN) flow/place.tcl > $(G143)/wrong_period/place.log 2>&1; status=$$?; tail -1 $(G143)/wrong_period/place.log; \
	if [ $$status -ne 0 ] && grep -qF 'CORE_PERIOD is $(CORE_PERIOD) ns, but $(G143_DESIGN) gives clk $(G143_PERIOD) ns' \
		$(G143)/wrong_period/place.log; then \
		echo "g143-wrong-period: placement at $(CORE_PERIOD) ns with the grade's settings stopped, as it must"; \
	else echo "g143-wrong-period: placement at $(CORE_PERIOD) ns with the grade's settings did not stop"; false; fi

# The grade's synthesized cells with scan and the macros on the base's core.
g143-utilization: $(G143_FLOW)/place.odb $(G143_NETLIST)
	python3 scripts/check_floorplan.py --def $(G143_FLOW)/place.def $(G143_CHECK_SETTINGS) --netlist $(G143_NETLIST)

# Sign-off's extraction of g143-4 leaves one pin of _08620_ outside the
# net's resistor network, where the flow's extraction of the same DEF with
# the same commands joins all six and LVS passes (signoff/pending). In its
# place this check reads the flow's own extraction of that net, and must
# fail on a copy that keeps only the net's first resistor.
G143_PARASITICS_NETS := _08620_
.PHONY: g143-parasitics-net g143-parasitics-net-bad
g143-parasitics-net: $(G143_FLOW)/final.odb scripts/spef_net.py
	python3 scripts/spef_net.py --spef $(G143_FLOW)/final_typ.spef $(addprefix --net ,$(G143_PARASITICS_NETS))

g143-parasitics-net-bad: $(G143_FLOW)/final.odb scripts/spef_net.py
	@mkdir -p $(G143)/parasitics_bad
	@key=$$(awk '$$2 == "$(firstword $(G143_PARASITICS_NETS))" {print $$1; exit}' $(G143_FLOW)/final_typ.spef); \
	awk -v key="$$key" '$$1 == "*D_NET" {net = $$2 == key} net && $$1 == "*RES" {res = 1; kept = 0; print; next} \
		net && res && $$1 ~ /^[0-9]+$$/ {if (kept++) next} $$1 == "*END" {res = 0} {print}' \
		$(G143_FLOW)/final_typ.spef > $(G143)/parasitics_bad/final_typ.spef
	@if python3 scripts/spef_net.py --spef $(G143)/parasitics_bad/final_typ.spef --net $(firstword $(G143_PARASITICS_NETS)) \
		> $(G143)/parasitics_bad/check.txt; then echo "g143-parasitics-net-bad: a cut net passed"; false; \
	elif grep -q '^FAIL  net .* networks' $(G143)/parasitics_bad/check.txt; then \
		cat $(G143)/parasitics_bad/check.txt; echo "g143-parasitics-net-bad: the cut net fails, as it must"; \
	else echo "g143-parasitics-net-bad: the check stopped without its verdict"; cat $(G143)/parasitics_bad/check.txt; false; fi

g143-scan-shift: $(G143_FLOW)/final.odb scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(G143)/scan
	python3 scripts/scan_chains.py --netlist $(G143_FLOW)/final.v --header $(G143)/scan/chains.svh
	$(call simulate,scan_shift_tb,$(G143)/scan/shift.log,-I $(G143)/scan $(GATE_MODELS) $(G143_FLOW)/final.v tb/scan_shift_tb.sv); \
	status=$$?; tail -3 $(G143)/scan/shift.log; [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(G143)/scan/shift.log

g143-reset-x: $(G143_FLOW)/final.odb tb/reset_x_tb.sv
	@mkdir -p $(G143)/reset_x
	$(call simulate,reset_x_tb,$(G143)/reset_x/reset_x.log,$(GATE_MODELS) $(G143_FLOW)/final.v tb/reset_x_tb.sv); \
	status=$$?; tail -3 $(G143)/reset_x/reset_x.log; [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(G143)/reset_x/reset_x.log

g143-hold-cells: $(G143_FLOW)/hold_cells.txt

# The plan's target for the grade: at most 300 hold cells.
$(G143_FLOW)/hold_cells.txt: $(G143_FLOW)/final.v scripts/hold_cells.py
	python3 scripts/hold_cells.py --netlist $< --at-most 300 > $@.part || (cat $@.part; rm -f $@.part; false)
	mv $@.part $@
	cat $@

g143-sram-clocks: $(G143_FLOW)/sram_clocks.rpt

g143-clock-report: $(G143_FLOW)/clock_report.rpt

$(G143_FLOW)/sram_clocks.rpt: $(G143_FLOW)/final.odb flow/sram_clocks.tcl flow/sram_report.tcl $(BUILD)/signoff/horsham_sue_143/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue_143/parasitics $(call layout,flow/sram_clocks.tcl,$@)
	sed -n '/^worst slack/,$$p' $@

$(G143_FLOW)/clock_report.rpt: $(G143_FLOW)/final.odb flow/clock_report.tcl $(BUILD)/signoff/horsham_sue_143/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue_143/parasitics $(call layout,flow/clock_report.tcl,$@)
	sed -n '/^corner/,$$p' $@

# Power by unit and by group, the grade's against the base's, from the
# per-instance tables of both sign-off runs. FLOW_BUILD names the grade's
# folder in this rule, so the base's netlist is named by its path.
g143-power-units: $(G143_FLOW)/power_units.txt

$(G143_FLOW)/power_units.txt: scripts/power_units.py $(BUILD)/signoff/horsham_sue/report.json $(BUILD)/signoff/horsham_sue_143/report.json
	python3 scripts/power_units.py --layout base $(BUILD)/signoff/horsham_sue/power/instances.tsv $(BUILD)/flow/final.v \
		--layout grade $(BUILD)/signoff/horsham_sue_143/power/instances.tsv $(G143_FLOW)/final.v --budget grade 37.5 > $@.part \
		|| { cat $@.part; rm -f $@.part; false; }
	mv $@.part $@
	sed -n '/^grade against base/,$$p' $@

# The grade alone: its sign-off run and its own checks.
signoff-143: $(G143_FLOW)/final.gds g143-views
	@rm -f $(BUILD)/signoff_143.failed
	signoff run $(SIGNOFF_143) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff_143.failed
	$(MAKE) -k $(G143_OWN_CHECKS) || touch $(BUILD)/signoff_143.failed
	@if [ -e $(BUILD)/signoff_143.failed ]; then echo "signoff-143: a check failed"; false; fi

# CHECKS
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF) --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff_early -j $(THREADS)

equivalence: $(FLOW_BUILD)/place.odb
	$(call prove,$(FLOW_BUILD)/place.v,$(BUILD)/synth/stages,$(BUILD)/equivalence,$(RTL))

check-floorplan: $(FLOW_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --settings flow/config.tcl

# The late change adds 20 flops under the solver control register's gate,
# so the base's leaves there must keep 20 sinks free under the fanout limit.
SOLVER_FREE_SINKS := 20
check-floorplan-routed: $(FLOW_BUILD)/final.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/final.def --settings flow/config.tcl --solver-free-sinks $(SOLVER_FREE_SINKS)

# A copy of the routed base whose split solver leaves are filled with spare
# flops to the fanout limit of 8 keeps too few free sinks for the late
# change, and the check must fail on that item.
.PHONY: check-floorplan-solver-bad
check-floorplan-solver-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p $(BUILD)/solver_bad
	@sed -nE 's/^ *- (spare_[^ ]*sdfrbpq[^ ]*) .*/\1/p' $(FLOW_BUILD)/final.def > $(BUILD)/solver_bad/spares.txt
	@awk 'NR == FNR { spare[++spares] = $$1; next } \
		/^ *- solver_leaf_net_/ { sinks = gsub(/ CLK \)/, " CLK )"); added = ""; \
			while (sinks < 8 && used < spares) { added = added "( " spare[++used] " CLK ) "; sinks++ } \
			sub(/\+ USE CLOCK/, added "+ USE CLOCK") } { print }' \
		$(BUILD)/solver_bad/spares.txt $(FLOW_BUILD)/final.def > $(BUILD)/solver_bad/final.def
	@python3 scripts/check_floorplan.py --def $(BUILD)/solver_bad/final.def --settings flow/config.tcl --solver-free-sinks $(SOLVER_FREE_SINKS) \
		--islands $(FLOW_BUILD)/spare_islands.txt > $(BUILD)/solver_bad/check.txt; status=$$?; grep -E '^(FAIL|Floorplan)' $(BUILD)/solver_bad/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  solver leaf:' $(BUILD)/solver_bad/check.txt; then \
		echo "check-floorplan-solver-bad: a solver leaf tree with too few free sinks fails, as it must"; \
	else echo "check-floorplan-solver-bad: the check did not fail the full solver leaves"; false; fi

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
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench -j $(THREADS)

# The committed cases must be exactly what the model generates.
cases:
	python3 model/gen_cases.py --check

# RESULT RULES
# Four cases run on the bench from the RTL with a trace of every beat. Besides
# the bench's own verdict against the model, each trace is held to the
# interface's rules for converged pixels, object reports and the partial flag,
# without the expected results. Each entry names the case and the rule that
# must check at least one of its beats.
RULE_CASES := converged_steps:converged grown_records:objects partial_frames:partial flush_partial:flush

# bench folder, defines and sources, case folder
define rule_cases
	@mkdir -p $(1)
	scripts/build_bench.sh $(1) $(THREADS) $(2)
	@failed=0; \
	for entry in $(RULE_CASES); do \
		name=$${entry%%:*}; rule=$${entry##*:}; \
		$(1)/obj/bench +case=$$name +case_dir=$(3) +trace +period_ns=7.512 > $(1)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
		python3 scripts/check_result_rules.py --stim $(3)/$$name.stim --trace $(1)/$$name.log --expect $$rule \
			|| failed=1; \
	done; [ $$failed -eq 0 ]
endef

.PHONY: rule-cases l2-rule-cases eco-rule-cases rule-descent rule-cases-before
rule-cases:
	$(call rule_cases,$(BUILD)/rule_cases,$(RTL) tb/horsham_sue_tb.sv,tests/cases)

l2-rule-cases: $(L2_SOURCES)/tb/horsham_sue_tb.sv
	$(call rule_cases,$(L2)/rule_cases,$(addprefix +define+,$(L2_DEFINES)) $(RTL) $<,tests/cases/l2)

# Each rule case must fail its own rule on the RTL before the mends of the
# solver's residual update and the object unit, by the check's verdict and not
# by a crash. That RTL runs against the expected results of its own model, so
# that the bench plays each case to its end.
RULES_BEFORE := 5c3386d
RULES_BEFORE_BUILD := $(BUILD)/rule_before

rule-cases-before:
	rm -rf $(RULES_BEFORE_BUILD)
	mkdir -p $(RULES_BEFORE_BUILD)/src
	git archive $(RULES_BEFORE) rtl model | tar -x -C $(RULES_BEFORE_BUILD)/src
	scripts/build_bench.sh $(RULES_BEFORE_BUILD) $(THREADS) $(RULES_BEFORE_BUILD)/src/rtl/*.sv tb/horsham_sue_tb.sv
	@mkdir -p $(RULES_BEFORE_BUILD)/cases
	@failed=0; \
	for entry in $(RULE_CASES); do \
		name=$${entry%%:*}; rule=$${entry##*:}; \
		cp tests/cases/$$name.stim $(RULES_BEFORE_BUILD)/cases/; \
		python3 scripts/expected_from_model.py --model $(RULES_BEFORE_BUILD)/src/model --stim tests/cases/$$name.stim \
			--out $(RULES_BEFORE_BUILD)/cases/$$name.exp || failed=1; \
		$(RULES_BEFORE_BUILD)/obj/bench +case=$$name +case_dir=$(RULES_BEFORE_BUILD)/cases +trace +period_ns=7.512 \
			> $(RULES_BEFORE_BUILD)/$$name.log 2>&1; \
		python3 scripts/check_result_rules.py --stim tests/cases/$$name.stim --trace $(RULES_BEFORE_BUILD)/$$name.log \
			--expect $$rule --no-exclusion > $(RULES_BEFORE_BUILD)/$$name.txt 2>&1; \
		if grep -qE "^$$name: $$rule +FAIL: [0-9]+ checked, [1-9][0-9]* fail" $(RULES_BEFORE_BUILD)/$$name.txt; then \
			grep -E "^$$name: $$rule " $(RULES_BEFORE_BUILD)/$$name.txt; \
			echo "rule-cases-before: $$name fails its $$rule rule on $(RULES_BEFORE), as it must"; \
		else tail -5 $(RULES_BEFORE_BUILD)/$$name.txt; \
			echo "rule-cases-before: $$name does not fail its $$rule rule on $(RULES_BEFORE)"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# The converged rule must pass on descent with exact residuals from every
# beat of converged_steps, and fail on the step that floors each product.
rule-descent:
	@mkdir -p $(BUILD)/rule_cases
	python3 scripts/check_result_rules.py --stim tests/cases/converged_steps.stim --descent exact --expect converged
	@if python3 scripts/check_result_rules.py --stim tests/cases/converged_steps.stim --descent floor \
		--expect converged > $(BUILD)/rule_cases/floor_descent.txt; then \
		cat $(BUILD)/rule_cases/floor_descent.txt; echo "rule-descent: the floored step passes the converged rule"; false; \
	else grep 'converged FAIL' $(BUILD)/rule_cases/floor_descent.txt; \
		echo "rule-descent: the floored step fails the converged rule, as it must"; fi

# FROZEN NETLIST
# The one-lane netlist must stay byte for byte the one that the frozen RTL
# gives, whatever the derivative adds to the sources.
FROZEN_NETLIST_BUILD := $(BUILD)/frozen_netlist

base-netlist: $(NETLIST)
	rm -rf $(FROZEN_NETLIST_BUILD)
	mkdir -p $(FROZEN_NETLIST_BUILD)/src
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_NETLIST_BUILD)/src
	$(call synthesize,$(FROZEN_NETLIST_BUILD)/synth,$(SDC_FILE),$$(ls $(FROZEN_NETLIST_BUILD)/src/rtl/*.sv | LC_ALL=C sort))
	cmp $(FROZEN_NETLIST_BUILD)/synth/horsham_sue.v $(NETLIST)
	@echo "base-netlist: the one-lane netlist equals the one from the frozen RTL ($(FROZEN_COMMIT))"

# LOCKSTEP
# The RTL frozen after the mends of the solver's residual update and the
# object unit, before any change for timing. Every later RTL must deliver the
# workload's beats in exactly the same cycles. The first frozen candidate,
# d35801a, differs from it by those mends.
FROZEN_COMMIT ?= f98642f

lockstep:
	@test -n "$(FROZEN_COMMIT)" || (echo "lockstep: no frozen commit is named"; false)
	scripts/lockstep.sh $(FROZEN_COMMIT) $(BUILD)/lockstep $(THREADS) rtl workload

# The comparison must fail when one beat of the trace leaves a cycle late.
lockstep-bad: lockstep
	awk 'NR == 100 { $$2 = $$2 + 1 } { print }' $(BUILD)/lockstep/current.trace > $(BUILD)/lockstep/late.trace
	if scripts/compare_traces.sh $(BUILD)/lockstep/frozen.trace $(BUILD)/lockstep/late.trace; then \
		echo "lockstep-bad: the late beat was not found"; false; \
	else echo "lockstep-bad: the late beat fails, as it must"; fi

# Every sign-off configuration must read, whether or not its layout is built.
validate:
	for config in $(SIGNOFF) $(SIGNOFF_LATE) $(SIGNOFF_CELLS) $(SIGNOFF_L2) $(SIGNOFF_143); do signoff validate $$config || exit 1; done

CI_STEPS := validate cases bench lockstep lockstep-bad rule-cases rule-descent rule-cases-before l2-rule-cases eco-rule-cases \
	eco-cases eco-bench eco-bench-lanes2 eco-lockstep \
	eco-lockstep-forms eco-lockstep-forms-bad loose-proof loose-proof-bad place check-floorplan check-floorplan-bad early equivalence \
	base-netlist l2-cases l2-bench l2-bench-cases l2-lockstep l2-compare-r14 l2-place l2-check-floorplan l2-check-floorplan-bad l2-early \
	g143-bench g143-lockstep g143-place g143-check-floorplan g143-utilization g143-early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# CI LANES
# CI runs the two lanes side by side, each lane's steps in the order given.
# Steps that build the same file must share a lane, or two make calls would
# write it at once: the base netlist and placement, each derivative's
# netlist and placement, the patched sources and the two-lane bench source.
CI_LANE_1 := validate cases lockstep lockstep-bad rule-cases rule-descent rule-cases-before eco-rule-cases eco-cases eco-bench eco-bench-lanes2 eco-lockstep eco-lockstep-forms \
	eco-lockstep-forms-bad loose-proof loose-proof-bad check-floorplan-bad l2-cases l2-place l2-check-floorplan \
	l2-check-floorplan-bad l2-early g143-place g143-check-floorplan g143-utilization g143-early
CI_LANE_2 := bench place check-floorplan early equivalence base-netlist l2-bench l2-bench-cases l2-rule-cases l2-lockstep l2-compare-r14 \
	g143-bench g143-lockstep

# One line for each lane. Every CI step must be in exactly one lane, so a
# new step that no lane names stops CI.
CI_LANE_STEPS := $(CI_LANE_1) $(CI_LANE_2)

ci-lanes:
	@status=0; \
	for step in $(CI_STEPS); do \
		count=0; \
		for entry in $(CI_LANE_STEPS); do [ "$$entry" = "$$step" ] && count=$$((count + 1)); done; \
		[ $$count -eq 1 ] || { echo "ci-lanes: $$step is in $$count lanes" >&2; status=1; }; \
	done; \
	for entry in $(filter-out $(CI_STEPS),$(CI_LANE_STEPS)); do echo "ci-lanes: $$entry is not a CI step" >&2; status=1; done; \
	[ $(words $(CI_LANE_STEPS)) -eq $(words $(CI_STEPS)) ] || { echo "ci-lanes: the lanes and CI_STEPS differ in length" >&2; status=1; }; \
	[ $$status -eq 0 ] || exit 1; \
	echo $(CI_LANE_1); \
	echo $(CI_LANE_2)

# ROUTED NETLIST SIMULATIONS
# Both run the final netlist with the kit's cell and SRAM models. Chain
# lengths come from tracing the netlist.
SCAN_BUILD := $(BUILD)/scan
RESET_BUILD := $(BUILD)/reset_x
GATE_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,\
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v)

scan-shift: $(FLOW_BUILD)/final.odb scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_chains.py --netlist $(FLOW_BUILD)/final.v --header $(SCAN_BUILD)/chains.svh
	$(call simulate,scan_shift_tb,$(SCAN_BUILD)/shift.log,-I $(SCAN_BUILD) $(GATE_MODELS) $(FLOW_BUILD)/final.v tb/scan_shift_tb.sv); \
	status=$$?; tail -3 $(SCAN_BUILD)/shift.log; [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/shift.log

# A copy of the netlist with chain 3 one flop short must fail the shift.
scan-shift-bad: $(FLOW_BUILD)/final.odb scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_chains.py --netlist $(FLOW_BUILD)/final.v --header $(SCAN_BUILD)/chains.svh \
		--break-chain 3 --broken $(SCAN_BUILD)/broken.v > /dev/null
	$(call simulate,scan_shift_tb,$(SCAN_BUILD)/broken.log,-I $(SCAN_BUILD) $(GATE_MODELS) $(SCAN_BUILD)/broken.v tb/scan_shift_tb.sv); \
	status=$$?; tail -3 $(SCAN_BUILD)/broken.log; \
	if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $(SCAN_BUILD)/broken.log; then \
		echo "scan-shift-bad: the broken chain fails, as it must"; \
	else echo "scan-shift-bad: the broken chain was not caught"; false; fi

reset-x: $(FLOW_BUILD)/final.odb tb/reset_x_tb.sv
	@mkdir -p $(RESET_BUILD)
	$(call simulate,reset_x_tb,$(RESET_BUILD)/reset_x.log,$(GATE_MODELS) $(FLOW_BUILD)/final.v tb/reset_x_tb.sv); \
	status=$$?; tail -3 $(RESET_BUILD)/reset_x.log; [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(RESET_BUILD)/reset_x.log

# A copy of the netlist in which one THRESHOLD flop has lost its reset must
# leave a control output unknown.
UNRESET_FLOP := u_register_file.cfg_threshold[4]
reset-x-bad: $(FLOW_BUILD)/final.odb tb/reset_x_tb.sv
	@mkdir -p $(RESET_BUILD)
	FLOP='$(UNRESET_FLOP)' perl -0pe 's/(\\\Q$$ENV{FLOP}\E\$$\w+\s+\(.*?\.RESET_B\()[^)]*\)/$${1}1'"'"'b1)/s' \
		$(FLOW_BUILD)/final.v > $(RESET_BUILD)/unreset.v
	! cmp -s $(FLOW_BUILD)/final.v $(RESET_BUILD)/unreset.v
	$(call simulate,reset_x_tb,$(RESET_BUILD)/unreset.log,$(GATE_MODELS) $(RESET_BUILD)/unreset.v tb/reset_x_tb.sv); \
	status=$$?; tail -3 $(RESET_BUILD)/unreset.log; \
	if [ $$status -ne 0 ] && grep -q 'RESET X FAIL' $(RESET_BUILD)/unreset.log; then \
		echo "reset-x-bad: the unreset flop is caught, as it must be"; \
	else echo "reset-x-bad: the unreset flop was not caught"; false; fi

# LATE CHANGE
# The frozen RTL, model and testbench stay as they are. The revision with the
# late change is built from copies with the patches in eco/ applied.
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
SIGNOFF_LATE := signoff/horsham_sue_late_change.toml
SIGNOFF_CELLS := signoff/horsham_sue_late_change_cells.toml
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL))

$(eval $(call content_stamp,eco_sources,$(RTL) $(sort $(wildcard model/*.py)) tb/horsham_sue_tb.sv $(ECO_PATCHES)))

$(ECO_SOURCES)/patched: $(BUILD)/stamps/eco_sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# The late change's cases must be exactly what its model generates.
eco-cases: $(ECO_SOURCES)/patched
	python3 $(ECO_SOURCES)/model/gen_cases.py --check --out tests/cases/late_change

eco-bench: $(ECO_SOURCES)/patched
	signoff run $(SIGNOFF_LATE) --only lock,design,bench,coverage,mutants --out $(ECO)/signoff_bench -j $(THREADS)

# The late change at LANES = 2, on every run that its bench makes. The
# testbench refuses a case made for another lane count and the committed
# cases are made for one lane, so the patched model builds each case again
# for two lanes in the build folder. Its stimulus must equal the committed
# case's, save the read data that the model expects back. A model check that
# fails at two lanes is listed, and the case still runs. The bench's reset
# value of ID carries LANES as the RTL's does.
# ECO_BENCH_DESIGN can name another design file, one whose case folder holds
# an altered case for instance, to see the target fail.
ECO_LANES2 := $(ECO)/bench_lanes2
ECO_BENCH_DESIGN ?= designs/late_change.json

eco-bench-lanes2: $(ECO_SOURCES)/patched scripts/run_cases.py
	@mkdir -p $(ECO_LANES2)
	sed -e 's/^  horsham_sue dut (/  horsham_sue #(.LANES(2)) dut (/' \
		-e 's/^  int    bench_lanes    = 1;/  int    bench_lanes    = 2;/' \
		-e 's/^      return 32.h5355_0101;/      return 32'"'"'h5355_0201;/' $(ECO_SOURCES)/tb/horsham_sue_tb.sv > $(ECO_LANES2)/horsham_sue_tb.sv
	[ $$(grep -c '^  horsham_sue #(.LANES(2)) dut ($$' $(ECO_LANES2)/horsham_sue_tb.sv) -eq 1 ]
	[ $$(grep -c '^  int    bench_lanes    = 2;' $(ECO_LANES2)/horsham_sue_tb.sv) -eq 1 ]
	[ $$(grep -c "^      return 32'h5355_0201;" $(ECO_LANES2)/horsham_sue_tb.sv) -eq 1 ]
	scripts/build_bench.sh $(ECO_LANES2) $(THREADS) $(ECO_RTL) $(ECO_LANES2)/horsham_sue_tb.sv
	python3 scripts/run_cases.py --bench $(ECO_LANES2)/obj/bench --design $(ECO_BENCH_DESIGN) \
		--model $(ECO_SOURCES)/model --lanes 2 --out $(ECO_LANES2)/runs

# The revision with the late change, from the patched sources. The cases
# write no SHIFT, so their expected results are the base's.
eco-rule-cases: $(ECO_SOURCES)/patched
	$(call rule_cases,$(ECO)/rule_cases,$(ECO_RTL) $(ECO_SOURCES)/tb/horsham_sue_tb.sv,tests/cases)

# With SHIFT at 0 the revision must deliver the workload exactly as the
# frozen RTL does.
eco-lockstep: $(ECO_SOURCES)/patched
	@test -n "$(FROZEN_COMMIT)" || (echo "eco-lockstep: no frozen commit is named"; false)
	scripts/lockstep.sh $(FROZEN_COMMIT) $(ECO)/lockstep $(THREADS) $(ECO_SOURCES)/rtl workload \
		$(ECO_SOURCES)/tb/horsham_sue_tb.sv tests/cases

# The loose test compares the three step candidates against the copied bound
# and registers the results, and the step's second cycle picks one. Over every
# value of the lane's inputs and flops, the pick must equal the direct form on
# the clamped step of the first cycle (|d| < T << SHIFT).
# The lane's proof assumes that the register file's copies of T - 1 and T = 0
# match THRESHOLD, and a second proof, by induction from reset, shows that
# they always do.
LOOSE_PROOF := $(ECO)/loose_proof
LOOSE_FORMAL := formal/loose_check.sv formal/loose_proof.tcl formal/threshold_copy_check.sv formal/threshold_copy_proof.tcl
prove_loose = rm -f $(2); LANE_RTL=$(1) timeout 600 yosys -q -l $(2) -c formal/loose_proof.tcl > /dev/null 2>&1
prove_copy = rm -f $(2); REGISTER_RTL=$(1) timeout 600 yosys -q -l $(2) -c formal/threshold_copy_proof.tcl > /dev/null 2>&1

loose-proof: $(ECO_SOURCES)/patched $(LOOSE_FORMAL)
	@mkdir -p $(LOOSE_PROOF)
	$(call prove_loose,$(ECO_SOURCES)/rtl,$(LOOSE_PROOF)/proof.log); status=$$?; \
	grep -E '^(SAT proof finished|ERROR)' $(LOOSE_PROOF)/proof.log; \
	[ $$status -eq 0 ] && grep -qx 'SAT proof finished - no model found: SUCCESS!' $(LOOSE_PROOF)/proof.log
	$(call prove_copy,$(ECO_SOURCES)/rtl,$(LOOSE_PROOF)/copy.log); status=$$?; \
	grep -E '^(Induction step|SAT temporal|ERROR)' $(LOOSE_PROOF)/copy.log; \
	[ $$status -eq 0 ] && grep -qx 'Induction step proven: SUCCESS!' $(LOOSE_PROOF)/copy.log

# A copy in which a negative r_j is compared with <= for < must fail the proof
# with a counterexample, and not by a parse error or a time-out.
# A register file whose copy of T - 1 takes T - 2 must fail the second proof
# in the same way.
loose-proof-bad: $(ECO_SOURCES)/patched $(LOOSE_FORMAL)
	@mkdir -p $(LOOSE_PROOF)/bad
	cp $(ECO_SOURCES)/rtl/clock_gate.sv $(ECO_SOURCES)/rtl/sync_2ff.sv $(LOOSE_PROOF)/bad/
	sed "s/r_pick\[16\] ? {1'b0, ~r_pick\[15:0\]} < loose_bound/r_pick[16] ? {1'b0, ~r_pick[15:0]} <= loose_bound/" \
		$(ECO_SOURCES)/rtl/solver_lane.sv > $(LOOSE_PROOF)/bad/solver_lane.sv
	! cmp -s $(ECO_SOURCES)/rtl/solver_lane.sv $(LOOSE_PROOF)/bad/solver_lane.sv
	$(call prove_loose,$(LOOSE_PROOF)/bad,$(LOOSE_PROOF)/bad.log); status=$$?; \
	grep -E '^( +[12] \\|SAT proof finished|ERROR)' $(LOOSE_PROOF)/bad.log; \
	if [ $$status -ne 0 ] && grep -qx 'SAT proof finished - model found: FAIL!' $(LOOSE_PROOF)/bad.log \
		&& grep -qx 'ERROR: Called with -verify and proof did fail!' $(LOOSE_PROOF)/bad.log; then \
		echo "loose-proof-bad: the changed compare fails the proof, as it must"; \
	else echo "loose-proof-bad: the changed compare was not caught"; false; fi
	sed "s/threshold_less_one <= hold_wdata\[15:0\] - 16'd1;/threshold_less_one <= hold_wdata[15:0] - 16'd2;/" \
		$(ECO_SOURCES)/rtl/register_file.sv > $(LOOSE_PROOF)/bad/register_file.sv
	! cmp -s $(ECO_SOURCES)/rtl/register_file.sv $(LOOSE_PROOF)/bad/register_file.sv
	$(call prove_copy,$(LOOSE_PROOF)/bad,$(LOOSE_PROOF)/bad_copy.log); status=$$?; \
	grep -E '^(Induction step|SAT temporal|ERROR)' $(LOOSE_PROOF)/bad_copy.log; \
	if [ $$status -ne 0 ] && grep -q '^SAT temporal induction proof finished - model found.*: FAIL!$$' $(LOOSE_PROOF)/bad_copy.log \
		&& grep -qx 'ERROR: Called with -verify and proof did fail!' $(LOOSE_PROOF)/bad_copy.log; then \
		echo "loose-proof-bad: the wrong copy fails the proof, as it must"; \
	else echo "loose-proof-bad: the wrong copy was not caught"; false; fi

# FORMS OF THE LATE CHANGE
# The revision as frozen with the mends, with its own patches, against the
# patches as they stand, beat for beat, on the workload and the late change's
# cases. Each case runs as committed and with every solver write forced to
# SHIFT 0, 1, 3 and 7.
.PHONY: eco-lockstep-forms eco-lockstep-forms-bad
RELEASED := f98642f
FORMS := $(ECO)/lockstep_forms

eco-lockstep-forms: $(ECO_SOURCES)/patched scripts/lockstep_forms.sh scripts/shift_variants.py scripts/compare_traces.sh
	scripts/lockstep_forms.sh $(RELEASED) $(FORMS) $(THREADS) $(ECO_SOURCES)

# The comparison must fail when one beat of a SHIFT copy leaves a cycle late.
eco-lockstep-forms-bad: eco-lockstep-forms
	awk 'NR == 100 { $$2 = $$2 + 1 } { print }' $(FORMS)/runs/late_change_shift3.current.trace > $(FORMS)/late.trace
	! cmp -s $(FORMS)/runs/late_change_shift3.current.trace $(FORMS)/late.trace
	@scripts/compare_traces.sh $(FORMS)/runs/late_change_shift3.released.trace $(FORMS)/late.trace > $(FORMS)/late.txt; \
	status=$$?; cat $(FORMS)/late.txt; \
	if [ $$status -ne 0 ] && grep -qx 'compare_traces: the beats differ' $(FORMS)/late.txt; then \
		echo "eco-lockstep-forms-bad: the late beat fails, as it must"; \
	else echo "eco-lockstep-forms-bad: the late beat was not found"; false; fi

# The patched files come with the marker, and synthesis follows their content.
$(ECO_RTL): $(ECO_SOURCES)/patched ;

$(eval $(call content_stamp,eco_synth,$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk))

eco-synth: $(ECO)/synth/horsham_sue.v

$(ECO)/synth/horsham_sue.v: $(BUILD)/stamps/eco_synth.sha256
	rm -rf $(ECO)/synth/stages
	$(call synthesize,$(ECO)/synth,$(SDC_FILE),$(ECO_RTL))

# METAL-ONLY ECO
# The patch is computed against the signed-off base netlist, mapped onto the
# base's free spare cells and wired in on a copy of the base database. Only
# the nets whose pins change are routed, every other wire is held.
KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
METAL := $(ECO)/metal
SPARE_TYPES := inv_1 nand2_1 nor2_1 a21oi_1 a22oi_1 o21ai_1 mux2_1 xor2_1 xnor2_1 buf_1
METAL_ROUNDS := 12
METAL_SLACK_WEIGHT := 30

$(eval $(call content_stamp,eco_patch,$(FLOW_BUILD)/final.odb $(ECO)/synth/horsham_sue.v scripts/eco_patch.py))
# The settings above are written to a file of their own, so that the stage
# follows them too.
$(ECO)/metal_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'rounds $(METAL_ROUNDS) slack weight $(METAL_SLACK_WEIGHT) types $(SPARE_TYPES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,metal,$(ECO)/patch.tcl $(ECO)/metal_settings.txt $(FLOW_BUILD)/final.odb $(FLOW_SETTINGS) $(SDC) flow/parasitics.tcl \
	scripts/spare_eco.py scripts/metal_rounds.sh scripts/metal_route.py flow/metal_eco.tcl flow/metal_route.tcl \
	flow/metal_finish.tcl flow/metal_slack.tcl))

eco-layout: $(ECO)/flow/final.gds

$(ECO)/patch.tcl: $(BUILD)/stamps/eco_patch.sha256
	python3 scripts/eco_patch.py --base $(FLOW_BUILD)/final.v --revised $(ECO)/synth/horsham_sue.v \
		--liberty $(KIT_LIBERTY) --neutral 'u_register_file\.cfg_shift|u_lane\.shift_set' --spares '^spare_' \
		--output $(ECO)/patch.json --tcl $@ > $(ECO)/patch.log 2>&1 || (tail -5 $(ECO)/patch.log; false)

# Each round maps the patch onto free spares, wires it in, routes the changed
# nets with every other wire held and times the result. A spare output that
# the base never wired can lie under held wires: the router names such pins,
# and the held nets over them, or beside a violation that the router leaves,
# are routed again too.
$(ECO)/flow/final.odb: $(BUILD)/stamps/metal.sha256
	@mkdir -p $(METAL) $(ECO)/flow
	LAYOUT_RUN='$(LAYOUT_RUN)' TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LIBERTY=$(KIT_LIBERTY) PATCH=$(ECO)/patch.json \
	SPARE_TYPES='$(SPARE_TYPES)' SLACK_WEIGHT=$(METAL_SLACK_WEIGHT) \
		scripts/metal_rounds.sh $(FLOW_BUILD) $(METAL) $(ECO)/flow $(METAL_ROUNDS)

$(ECO)/flow/final.gds: $(ECO)/flow/final.odb scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
		-rd def_file=$(ECO)/flow/final.def -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		-rd pdk_dir=$(PDK_ROOT)/ihp-sg13g2

# The masks that the revision changes, from an XOR of the two GDS files. Any
# change outside the metal and via layers fails.
eco-masks: $(ECO)/masks/masks.txt

$(ECO)/masks/masks.txt: $(FLOW_BUILD)/final.gds $(ECO)/flow/final.gds scripts/mask_diff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_diff.py --base $(FLOW_BUILD)/final.gds --revision $(ECO)/flow/final.gds --top horsham_sue \
		--out $(@D) --threads $(THREADS) > $(@D)/masks.log 2>&1 || (tail -5 $(@D)/masks.log; rm -f $@; false)
	tail -3 $@

# FUNCTIONAL ECO
# The fallback should the metal-only form be refused: the same patch as new
# cells placed beside their neighbours, with the base flow's routed timing
# ECO and finish stages, in a build folder of its own.
FUNCTIONAL := $(ECO)/functional

$(eval $(call content_stamp,eco_layout,$(ECO)/patch.tcl $(FLOW_BUILD)/final.odb $(FLOW_SETTINGS) $(SDC) flow/parasitics.tcl flow/late_change.tcl))
$(eval $(call content_stamp,eco_functional_timing,$(FUNCTIONAL)/flow/route.odb $(FLOW_SETTINGS) $(SDC) flow/parasitics.tcl flow/eco_timing.tcl))
$(eval $(call content_stamp,eco_functional_finish,$(FUNCTIONAL)/flow/eco_timing.odb $(FLOW_SETTINGS) $(SDC) flow/parasitics.tcl flow/finish.tcl))

eco-functional: $(FUNCTIONAL)/flow/final.gds

# The masks that the functional form changes, for the mask order of the
# delivered revision. New cells change the front-end layers too, so any
# layer may differ here, and only an error of the comparison fails.
eco-cells-masks: $(FUNCTIONAL)/masks/masks.txt

$(FUNCTIONAL)/masks/masks.txt: $(FLOW_BUILD)/final.gds $(FUNCTIONAL)/flow/final.gds scripts/mask_diff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_diff.py --base $(FLOW_BUILD)/final.gds --revision $(FUNCTIONAL)/flow/final.gds --top horsham_sue \
		--out $(@D) --threads $(THREADS) --any > $(@D)/masks.log 2>&1 || (tail -5 $(@D)/masks.log; rm -f $@; false)
	tail -3 $@

$(FUNCTIONAL)/flow/route.odb: $(BUILD)/stamps/eco_layout.sha256
	@mkdir -p $(FUNCTIONAL)/flow
	cp $(ECO)/patch.tcl $(FUNCTIONAL)/patch.tcl
	ECO_BUILD=$(FUNCTIONAL) $(call layout,flow/late_change.tcl,$(FUNCTIONAL)/flow/late_change.log)

# The revision's worst paths before the timing ECO.
eco-path: $(FUNCTIONAL)/flow/route.odb flow/eco_path.tcl
	FLOW_BUILD=$(FUNCTIONAL)/flow $(call layout,flow/eco_path.tcl,$(FUNCTIONAL)/flow/eco_path.rpt)

$(FUNCTIONAL)/flow/eco_timing.odb: $(BUILD)/stamps/eco_functional_timing.sha256
	FLOW_BUILD=$(FUNCTIONAL)/flow $(call layout,flow/eco_timing.tcl,$(FUNCTIONAL)/flow/eco_timing.log)

$(FUNCTIONAL)/flow/final.odb: $(BUILD)/stamps/eco_functional_finish.sha256
	FLOW_BUILD=$(FUNCTIONAL)/flow $(call layout,flow/finish.tcl,$(FUNCTIONAL)/flow/finish.log)

$(FUNCTIONAL)/flow/final.gds: $(FUNCTIONAL)/flow/final.odb scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
		-rd def_file=$(FUNCTIONAL)/flow/final.def -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		-rd pdk_dir=$(PDK_ROOT)/ihp-sg13g2

# LATE CHANGE CHECKS
# The routed netlist simulations, the floorplan check and the hand-off views
# of the base, on each layout of the revision: the metal-only form (eco-) and
# the functional form (eco-cells-). The revision's own reset testbench
# expects its ID.
# $(call revision_checks,PREFIX,LAYOUT_DIR,WORK_DIR)
define revision_checks
$(1)-scan-shift: $(2)/final.odb scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(3)/scan
	python3 scripts/scan_chains.py --netlist $(2)/final.v --header $(3)/scan/chains.svh
	$$(call simulate,scan_shift_tb,$(3)/scan/shift.log,-I $(3)/scan $$(GATE_MODELS) $(2)/final.v tb/scan_shift_tb.sv); \
	status=$$$$?; tail -3 $(3)/scan/shift.log; [ $$$$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(3)/scan/shift.log

$(1)-reset-x: $(2)/final.odb $$(ECO_SOURCES)/patched
	@mkdir -p $(3)/reset_x
	$$(call simulate,reset_x_tb,$(3)/reset_x/reset_x.log,$$(GATE_MODELS) $(2)/final.v $$(ECO_SOURCES)/tb/reset_x_tb.sv); \
	status=$$$$?; tail -3 $(3)/reset_x/reset_x.log; [ $$$$status -eq 0 ] && grep -qx 'RESET X PASS' $(3)/reset_x/reset_x.log

$(1)-check-floorplan: $(2)/final.odb
	python3 scripts/check_floorplan.py --def $(2)/final.def --settings flow/config.tcl --revision

# The macros and pass-through flops keep their base places, and at most 300
# base instances move.
$(1)-check-places: $(2)/final.odb scripts/check_eco_places.py
	python3 scripts/check_eco_places.py --base $$(FLOW_BUILD)/final.def --revision $(2)/final.def

# A copy of the layout with one pass-through flop moved must fail.
$(1)-check-places-bad: $(2)/final.odb scripts/check_eco_places.py
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && /^ *- u_raw_stage2\./ { $$$$(NF-3) = $$$$(NF-3) + 480; done = 1 } { print }' \
		$(2)/final.def > $(3)/moved_flop.def
	! cmp -s $(2)/final.def $(3)/moved_flop.def
	if python3 scripts/check_eco_places.py --base $$(FLOW_BUILD)/final.def --revision $(3)/moved_flop.def; then \
		echo "$(1)-check-places-bad: the moved flop was not caught"; false; \
	else echo "$(1)-check-places-bad: the moved flop fails, as it must"; fi

$$(eval $$(call hand_off_views,$(3)/views,$(2)))

$(1)-views: $$(call view_files,$(3)/views)

# With SHIFT at 0, against the same frozen candidate.
$(3)/views/lockstep.txt: $$(ECO_SOURCES)/patched tests/cases/workload.stim scripts/lockstep.sh scripts/compare_traces.sh
	@mkdir -p $$(@D)
	@test -n "$$(FROZEN_COMMIT)" || (echo "$(1)-lockstep: no frozen commit is named"; false)
	scripts/lockstep.sh $$(FROZEN_COMMIT) $(3)/views/lockstep $$(THREADS) $$(ECO_SOURCES)/rtl workload \
		$$(ECO_SOURCES)/tb/horsham_sue_tb.sv tests/cases > $(3)/views/lockstep.log 2>&1 || (tail -5 $(3)/views/lockstep.log; false)
	grep -E '^(compare_traces|lockstep):' $(3)/views/lockstep.log > $$@
endef

$(eval $(call revision_checks,eco,$(ECO)/flow,$(ECO)))
$(eval $(call revision_checks,eco-cells,$(FUNCTIONAL)/flow,$(FUNCTIONAL)))

# REPORTS
# The hold-cell tables read the routed netlists as they stand, so that no
# layout stage reruns for them. The SRAM report reads the corners that the
# flow's timing reads.
.PHONY: hold-cells eco-hold-cells sram-liberty sram-clocks eco-sram-clocks path-groups

hold-cells: $(FLOW_BUILD)/hold_cells.txt
eco-hold-cells: $(ECO)/flow/hold_cells.txt
sram-liberty: $(BUILD)/sram_liberty.txt

%/hold_cells.txt: %/final.v scripts/hold_cells.py
	python3 scripts/hold_cells.py --netlist $< > $@.part || (cat $@.part; rm -f $@.part; false)
	mv $@.part $@
	cat $@

# SRAM clock arrivals and slacks on the routed layout, with the parasitics
# that sign-off extracted.
# The base's path groups, for comparison with the grade's.
path-groups: $(FLOW_BUILD)/path_groups_place.rpt $(FLOW_BUILD)/path_groups_final.rpt

$(FLOW_BUILD)/path_groups_place.rpt: $(FLOW_BUILD)/place.odb flow/path_groups.tcl flow/timing.tcl
	STAGE=place $(call layout,flow/path_groups.tcl,$@)
	sed -n '/^group/,$$p' $@

$(FLOW_BUILD)/path_groups_final.rpt: $(FLOW_BUILD)/final.odb flow/path_groups.tcl flow/timing.tcl $(BUILD)/signoff/horsham_sue/report.json
	STAGE=final PARASITICS=$(BUILD)/signoff/horsham_sue/parasitics $(call layout,flow/path_groups.tcl,$@)
	sed -n '/^group/,$$p' $@

sram-clocks: $(FLOW_BUILD)/sram_clocks.rpt
eco-sram-clocks: $(ECO)/flow/sram_clocks.rpt

$(FLOW_BUILD)/sram_clocks.rpt: $(FLOW_BUILD)/final.odb flow/sram_clocks.tcl flow/sram_report.tcl $(BUILD)/signoff/horsham_sue/report.json
	PARASITICS=$(BUILD)/signoff/horsham_sue/parasitics $(call layout,flow/sram_clocks.tcl,$@)
	sed -n '/^worst slack/,$$p' $@

$(ECO)/flow/sram_clocks.rpt: $(ECO)/flow/final.odb flow/sram_clocks.tcl flow/sram_report.tcl $(BUILD)/signoff/horsham_sue-late_change/report.json
	FLOW_BUILD=$(ECO)/flow PARASITICS=$(BUILD)/signoff/horsham_sue-late_change/parasitics $(call layout,flow/sram_clocks.tcl,$@)
	sed -n '/^worst slack/,$$p' $@

$(BUILD)/sram_liberty.txt: scripts/sram_liberty.py flow/config.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py --lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib > $@.part || (cat $@.part; rm -f $@.part; false)
	mv $@.part $@
	cat $@

# SIGN-OFF
# The command and the project's own checks all run, and any failure fails
# the target. The recursive make stands on a line of its own, because make -n
# runs every line that names it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

signoff: $(FLOW_BUILD)/final.gds views $(ECO)/flow/final.gds eco-views $(FUNCTIONAL)/flow/final.gds eco-cells-views \
		$(L2_FLOW)/final.gds l2-views $(G143_FLOW)/final.gds g143-views
	@rm -f $(BUILD)/signoff.failed
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k scan-shift reset-x check-floorplan-routed check-floorplan-solver-bad || touch $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_LATE) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k eco-scan-shift eco-reset-x eco-check-floorplan eco-check-places eco-masks || touch $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_CELLS) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k eco-cells-scan-shift eco-cells-reset-x eco-cells-check-floorplan eco-cells-check-places || touch $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_L2) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k $(L2_OWN_CHECKS) || touch $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_143) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k $(G143_OWN_CHECKS) || touch $(BUILD)/signoff.failed
	@if [ -e $(BUILD)/signoff.failed ]; then echo "signoff: a check failed"; false; fi

# The derivative alone: its sign-off run and its own checks.
signoff-l2: $(L2_FLOW)/final.gds l2-views
	@rm -f $(BUILD)/signoff_l2.failed
	signoff run $(SIGNOFF_L2) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff_l2.failed
	$(MAKE) -k $(L2_OWN_CHECKS) || touch $(BUILD)/signoff_l2.failed
	@if [ -e $(BUILD)/signoff_l2.failed ]; then echo "signoff-l2: a check failed"; false; fi

clean:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(BUILD)/stamps $(BUILD)/equivalence $(BUILD)/signoff_early $(BUILD)/signoff_bench $(BUILD)/sram_liberty.txt \
		$(BUILD)/lockstep $(VIEWS) $(SCAN_BUILD) $(RESET_BUILD)
