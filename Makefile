BUILD ?= build
DESIGN := sbc
B := $(BUILD)/$(DESIGN)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/func.sdc constraints/shift.sdc
COMMON := flow/common.tcl

YOSYS := env TMPDIR=/tmp DESIGN_DIR=$(B) RTL_FILES="$(RTL)" yosys
OPENROAD := env DESIGN_DIR=$(B) openroad -no_splash -exit
PYTHON_EXE ?= python3
KLAYOUT := env DESIGN_DIR=$(B) $(PYTHON_EXE)

.PHONY: all synth floorplan place cts route repair final gds views place-image layout-image clock-image ci-flow check-flow check-floorplan check-floorplan-fault clean FORCE
.PHONY: ci ci-model ci-function ci-early ci-stress cases signoff signoff-run
.DELETE_ON_ERROR:

all: gds views

synth: $(B)/synth.v
floorplan: $(B)/2_3_pdn.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_3_route.odb
repair: $(B)/5_6_bound.odb
final: $(B)/final.odb
gds: $(B)/final.gds
views: $(B)/views.done

# Each stage depends on a stamp that holds the hash of its inputs. The stamp is
# rewritten only when that hash changes, so a stage reruns on new content and not on
# a new date.
define stage
$(B)/stamps/$(1).sha1: $(2) FORCE
	@mkdir -p $$(@D) $(B)/logs
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage,synth,$(RTL) flow/synth.tcl flow/abc_area.script $(COMMON) constraints/func.sdc))
$(B)/synth.v: $(B)/stamps/synth.sha1
	$(YOSYS) -c flow/synth.tcl > $(B)/logs/synth.log 2>&1 || (tail -20 $(B)/logs/synth.log; exit 1)

# openroad stages: name, script, input checkpoint, output checkpoint
define openroad_stage
$(eval $(call stage,$(1),$(3) flow/$(2).tcl $(COMMON) $(SDC) $(4)))
$(B)/$(5): $(B)/stamps/$(1).sha1
	$(OPENROAD) flow/$(2).tcl > $(B)/logs/$(1).log 2>&1 || (tail -20 $(B)/logs/$(1).log; exit 1)
endef

$(eval $(call openroad_stage,floorplan,floorplan,$(B)/synth.v,tests/lef_compare/release-1.2.tsv,2_1_floorplan.odb))
$(eval $(call openroad_stage,scan,scan,$(B)/2_1_floorplan.odb,,2_2_scan.odb))
$(eval $(call openroad_stage,pdn,pdn,$(B)/2_2_scan.odb,,2_3_pdn.odb))
$(eval $(call openroad_stage,place_global,place_global,$(B)/2_3_pdn.odb,,3_1_global.odb))
$(eval $(call openroad_stage,spares,spares,$(B)/3_1_global.odb,,3_1_spares.odb))
$(eval $(call openroad_stage,scan_stitch,scan_stitch,$(B)/3_1_spares.odb,,3_2_stitch.odb))
$(eval $(call openroad_stage,place_detail,place_detail,$(B)/3_2_stitch.odb,,3_place.odb))
$(eval $(call openroad_stage,cts,cts,$(B)/3_place.odb,,4_cts.odb))
$(eval $(call openroad_stage,route_global,route_global,$(B)/4_cts.odb,flow/hold.tcl,5_1_global_route.odb))
$(eval $(call openroad_stage,fill,fill,$(B)/5_1_global_route.odb,,5_2_fill.odb))
$(eval $(call openroad_stage,route_detail,route_detail,$(B)/5_2_fill.odb,,5_3_route.odb))
$(eval $(call stage,eco,$(B)/5_3_route.odb flow/eco_extract.tcl flow/coupling.py flow/balance.tcl flow/eco.tcl flow/hold.tcl $(COMMON) $(SDC)))
$(B)/5_6_bound.odb: $(B)/stamps/eco.sha1
	env ECO_STAGE=5_3_route $(OPENROAD) flow/eco_extract.tcl > $(B)/logs/eco_extract_route.log 2>&1 || (tail -20 $(B)/logs/eco_extract_route.log; exit 1)
	env ECO_ROUND=repair $(OPENROAD) flow/eco.tcl > $(B)/logs/eco_repair.log 2>&1 || (tail -20 $(B)/logs/eco_repair.log; exit 1)
	env ECO_STAGE=5_4_eco $(OPENROAD) flow/eco_extract.tcl > $(B)/logs/eco_extract_repair.log 2>&1 || (tail -20 $(B)/logs/eco_extract_repair.log; exit 1)
	$(OPENROAD) flow/balance.tcl > $(B)/logs/balance.log 2>&1 || (tail -20 $(B)/logs/balance.log; exit 1)
	env ECO_STAGE=5_4_balance $(OPENROAD) flow/eco_extract.tcl > $(B)/logs/eco_extract_balance.log 2>&1 || (tail -20 $(B)/logs/eco_extract_balance.log; exit 1)
	env ECO_ROUND=hold $(OPENROAD) flow/eco.tcl > $(B)/logs/eco_hold.log 2>&1 || (tail -20 $(B)/logs/eco_hold.log; exit 1)
	env ECO_STAGE=5_5_hold $(OPENROAD) flow/eco_extract.tcl > $(B)/logs/eco_extract_hold.log 2>&1 || (tail -20 $(B)/logs/eco_extract_hold.log; exit 1)
	env ECO_ROUND=bound $(OPENROAD) flow/eco.tcl > $(B)/logs/eco_bound.log 2>&1 || (tail -20 $(B)/logs/eco_bound.log; exit 1)
# nets that the extraction splits are routed again, and slow nets buffered, up to twice
$(eval $(call stage,whole,$(B)/5_6_bound.odb flow/whole_nets.tcl flow/split_nets.py $(COMMON) $(SDC)))
$(B)/5_7_whole.odb: $(B)/stamps/whole.sha1
	cp $(B)/5_6_bound.odb $@.new
	mv $@.new $@
	for pass in 1 2 3; do \
	  env WHOLE_STEP=extract $(OPENROAD) flow/whole_nets.tcl > $(B)/logs/whole_extract_$$pass.log 2>&1 || { tail -20 $(B)/logs/whole_extract_$$pass.log; rm -f $@; exit 1; }; \
	  python3 flow/split_nets.py $(B)/5_7_whole.spef > $(B)/5_7_whole_split.txt || { rm -f $@; exit 1; }; \
	  if [ ! -s $(B)/5_7_whole_split.txt ] && [ ! -s $(B)/5_7_whole_slow.txt ]; then echo "whole_nets: no split or slow net after pass $$pass"; exit 0; fi; \
	  if [ $$pass -eq 3 ]; then echo "whole_nets: split or slow nets remain:"; cat $(B)/5_7_whole_split.txt $(B)/5_7_whole_slow.txt; rm -f $@; exit 1; fi; \
	  env WHOLE_STEP=route $(OPENROAD) flow/whole_nets.tcl > $(B)/logs/whole_route_$$pass.log 2>&1 || { tail -20 $(B)/logs/whole_route_$$pass.log; rm -f $@; exit 1; }; \
	  if grep -q 'DRT-0206' $(B)/logs/whole_route_$$pass.log; then echo "whole_nets: the router broke a ruled net (DRT-0206)"; rm -f $@; exit 1; fi; \
	done
$(eval $(call openroad_stage,final,final,$(B)/5_7_whole.odb,,final.odb))
$(eval $(call stage,views,$(B)/final.odb $(B)/final_slow.spef $(B)/final_typ.spef $(B)/final_fast.spef flow/views.tcl flow/spare_list.tcl flow/views_sdc.tcl flow/views_timing.tcl $(COMMON) $(SDC)))
$(B)/final.def $(B)/final.spef $(B)/final_slow.spef $(B)/final_typ.spef $(B)/final_fast.spef: $(B)/final.odb ;
$(B)/views.done: $(B)/stamps/views.sha1
	$(OPENROAD) flow/views.tcl > $(B)/logs/views.log 2>&1 || (tail -20 $(B)/logs/views.log; exit 1)
	for mode in func shift; do \
	  env VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(B)/logs/views_$$mode.log 2>&1 || { tail -20 $(B)/logs/views_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  env VIEW_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl > $(B)/logs/views_$$corner.log 2>&1 || { tail -20 $(B)/logs/views_$$corner.log; exit 1; }; \
	done
	touch $@

$(eval $(call stage,gds,$(B)/final.odb flow/gds.py $(B)/final.def))
$(B)/final_unfilled.gds: $(B)/stamps/gds.sha1
	$(KLAYOUT) flow/gds.py > $(B)/logs/gds.log 2>&1 || (tail -20 $(B)/logs/gds.log; exit 1)

# metal, Activ and GatPoly fill in the GDS only, in the top cell
$(eval $(call stage,metal_fill,$(B)/final_unfilled.gds flow/metal_fill.py))
$(B)/final.gds: $(B)/stamps/metal_fill.sha1
	$(KLAYOUT) flow/metal_fill.py > $(B)/logs/metal_fill.log 2>&1 || (tail -20 $(B)/logs/metal_fill.log; exit 1)

# layout picture of the placed design
place-image: $(B)/3_place.odb
	mkdir -p runs/place
	env QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(B)/3_place.odb IMAGE_PNG=runs/place/sbc_placed.png \
	  $(OPENROAD) flow/image.tcl > $(B)/logs/place_image.log 2>&1 || (tail -20 $(B)/logs/place_image.log; exit 1)

# layout picture of the routed design, for the README
# clock tree of the final layout, drawn as lines from each driver to its loads
clock-image: $(B)/final.odb
	mkdir -p runs/latest
	env IMAGE_ODB=$(B)/final.odb IMAGE_MVG=$(B)/reports/clock_tree.mvg $(OPENROAD) flow/clock_image.tcl \
	  > $(B)/logs/clock_image.log 2>&1 || (tail -20 $(B)/logs/clock_image.log; exit 1)
	convert MVG:$(B)/reports/clock_tree.mvg runs/latest/sbc_clock_tree.png

layout-image: $(B)/final.odb
	mkdir -p runs/latest
	env QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=4 IMAGE_ODB=$(B)/final.odb IMAGE_PNG=runs/latest/sbc_routed.png \
	  $(OPENROAD) flow/image.tcl > $(B)/logs/layout_image.log 2>&1 || (tail -20 $(B)/logs/layout_image.log; exit 1)

# continuous integration: the flow through placement and its checks
ci-flow: check-flow check-floorplan check-floorplan-fault check-floorplan-flop-fault

check-flow: $(B)/3_place.odb
	@for sdc in $(SDC); do \
	  mode=$$(basename $$sdc .sdc); log=$(B)/logs/flow_check_$$mode.log; \
	  env CHECK_SDC=$$sdc $(OPENROAD) tests/flow_check.tcl > $$log 2>&1; status=$$?; \
	  grep -E 'flow check|STA-[0-9]+' $$log; \
	  if grep -q -E 'STA-[0-9]+.* not found' $$log; then echo "flow check: $$sdc names an object that does not exist"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done

check-floorplan: $(B)/3_place.odb
	$(OPENROAD) tests/floorplan_check.tcl > $(B)/logs/floorplan_check.log 2>&1; status=$$?; \
	  grep 'floorplan check' $(B)/logs/floorplan_check.log; exit $$status

# The check must fail on a copy of the placed design with one macro flipped, one
# pin moved to the wrong edge and two scan links across the SRAM column, and name
# each of the three.
check-floorplan-fault: $(B)/3_place.odb
	$(OPENROAD) tests/floorplan_fault.tcl > $(B)/logs/floorplan_fault.log 2>&1 || (tail -20 $(B)/logs/floorplan_fault.log; exit 1)
	if env CHECK_ODB=$(B)/fault/3_place.odb $(OPENROAD) tests/floorplan_check.tcl > $(B)/logs/floorplan_check_fault.log 2>&1; then \
	  echo "floorplan check passed a faulty floorplan"; exit 1; fi
	grep 'floorplan check' $(B)/logs/floorplan_check_fault.log
	grep -q 'FAIL u_deskew1.* orientation' $(B)/logs/floorplan_check_fault.log
	grep -q 'FAIL signal pins on their edges' $(B)/logs/floorplan_check_fault.log
	grep -q 'FAIL no scan link across the SRAM column' $(B)/logs/floorplan_check_fault.log

# continuous integration: model, bench with coverage and mutants, flow through placement,
# and the missing ranges under random fades
ci: ci-model ci-function ci-flow ci-early ci-stress

ci-model:
	python3 tests/test_model.py

ci-function:
	signoff run signoff/sbc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j 8

ci-early: $(B)/3_place.odb
	signoff run signoff/sbc.toml --early $(B)/3_place.odb --out $(BUILD)/signoff-early -j 8

ci-stress: stress stress-fault

# The stress bench passes when no read returns a word that was never written at its
# pointer. On the release 1.1 write side, which keeps one range, it must fail.
S := $(BUILD)/range_stress
STRESS_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
define stress_run
	mkdir -p $(S)/logs
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module range_stress_tb \
	  --Mdir $(S)/$(1) tests/range_stress/range_stress_tb.sv $(2) rtl/clock_gate.sv tests/equivalence/sg13g2_slgcp_1.sv \
	  > $(S)/logs/$(1)_build.log 2>&1 || (tail -20 $(S)/logs/$(1)_build.log; exit 1)
	rm -f $(S)/logs/$(1).log
	for seed in $(STRESS_SEEDS); do $(S)/$(1)/Vrange_stress_tb +seed=$$seed | grep -E '^(seed|stale|STRESS)' >> $(S)/logs/$(1).log; done
	grep '^seed' $(S)/logs/$(1).log
endef

.PHONY: stress stress-fault
stress:
	$(call stress_run,stress,rtl/deskew_write.sv)
	test $$(grep -c '^STRESS PASS' $(S)/logs/stress.log) -eq $(words $(STRESS_SEEDS))

stress-fault:
	mkdir -p $(S)/release11
	patch -s -o - rtl/deskew_write.sv tests/range_stress/release11.patch > $(S)/release11/deskew_write.sv
	$(call stress_run,stress_fault,$(S)/release11/deskew_write.sv)
	test $$(grep -c '^STRESS FAIL' $(S)/logs/stress_fault.log) -eq $(words $(STRESS_SEEDS))

# The fresh range at a fade detection must hold at most 513 words, so that the
# clip of deskew_write that bounds it is never taken. k-induction on both write
# sides as wired in sbc: trigger lets the read side force reads by its own rule,
# with free read pointers; quiet holds read_go low, so that no forced read moves
# a write pointer. The fault run offsets the sampled relation by 600 words
# without forced reads and must fail.
F := $(BUILD)/fresh_range
FRESH_TASKS := trigger quiet gate cover
.PHONY: proof-fresh-range proof-fresh-range-fault
proof-fresh-range:
	rm -rf $(F) && mkdir -p $(F)
	cp tests/fresh_range/* rtl/clock_gate.sv rtl/deskew_write.sv $(F)/
	status=0; \
	for task in $(FRESH_TASKS); do (cd $(F) && sby -f fresh.sby $$task > $$task.log) || status=1; done; \
	grep -h 'DONE' $(foreach task,$(FRESH_TASKS),$(F)/$(task).log); \
	grep -h 'failed assertion' $(foreach task,$(FRESH_TASKS),$(F)/$(task).log) | head -3; \
	exit $$status

proof-fresh-range-fault:
	mkdir -p $(F)
	cp tests/fresh_range/* rtl/clock_gate.sv $(F)/
	sed 's/relation_sample = other_pointer - write_pointer;/relation_sample = other_pointer - write_pointer - 11'"'"'d600;/' \
	  rtl/deskew_write.sv > $(F)/deskew_write_fault.sv
	test $$(grep -c "relation_sample = other_pointer - write_pointer - 11'd600;" $(F)/deskew_write_fault.sv) -eq 1
	cd $(F) && (sby -f fresh.sby fault > fault.log; true)
	grep -q 'DONE (FAIL' $(F)/fault.log
	grep -h 'failed assertion' $(F)/fault.log | head -1
	sed "s/assign write_move_possible = !trail\[10\];/assign write_move_possible = 1'b0;/" rtl/deskew_write.sv > $(F)/deskew_write_gate.sv
	test $$(grep -c "assign write_move_possible = 1'b0;" $(F)/deskew_write_gate.sv) -eq 1
	cd $(F) && cp deskew_write_gate.sv deskew_write.sv && (sby -f fresh.sby gate > gate_fault.log; true)
	grep -q 'DONE (FAIL' $(F)/gate_fault.log
	grep -h 'Assert failed' $(F)/gate_fault.log | head -1

# Both write sides and the read side as wired in sbc, with carrier 0 losing every
# third word for 3,600 cycles and three offset loads after it. Passes when no fade
# detection finds a fresh range over 513 words.
.PHONY: fresh-range-drift
fresh-range-drift:
	mkdir -p $(BUILD)/fresh_drift
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module fresh_drift_tb \
	  --Mdir $(BUILD)/fresh_drift tests/fresh_range/fresh_drift_tb.sv rtl/deskew_write.sv rtl/deskew_read.sv \
	  rtl/clock_gate.sv tests/equivalence/sg13g2_slgcp_1.sv \
	  > $(BUILD)/fresh_drift/build.log 2>&1 || (tail -20 $(BUILD)/fresh_drift/build.log; exit 1)
	$(BUILD)/fresh_drift/Vfresh_drift_tb | grep -v '^-' | tee $(BUILD)/fresh_drift/run.log
	grep -qx 'DRIFT PASS' $(BUILD)/fresh_drift/run.log


# test inputs from the reference model
cases:
	python3 tests/gen_cases.py

# sign-off: a clean build to GDS, the sign-off command and the own scripts
# Every part runs even when one before it fails, and the target fails if any did.
signoff:
	$(MAKE) all
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-faults || status=1; \
	$(MAKE) proof-fresh-range || status=1; \
	$(MAKE) proof-fresh-range-fault || status=1; \
	exit $$status

signoff-run: $(B)/final.gds
	signoff run signoff/sbc.toml -j 10 --record

clean:
	rm -rf $(B)

include tests/Makefile.inc
include tests/spares.mk
include tests/equivalence/Makefile.inc

FORCE:
