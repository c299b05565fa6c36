# Padauk-REL build. The tools' own commands are in tools/tools.mk.

THREADS ?= 8
BUILD   ?= build
# the grade whose constraints the layout closes at (flow/common.tcl)
LAYOUT_GRADE ?= 1600
export THREADS BUILD LAYOUT_GRADE

include tools/tools.mk

TILE_RTL := $(shell cat rtl/rel_tile.f)
TOP_RTL  := $(shell cat rtl/padauk_rel.f)

.PHONY: all synth eco-rtl eco-synth eco-tb eco-bench eco-hand-mutants fix-bench tile tile-route top top-route views flat check-floorplan equiv equiv-tile equiv-block early function pictures model ci signoff clean reset-check scan-check vt-check bump-check handoff liberty-check power ir-sum ir-maps print-tools eco-trial eco-layout eco-check block-views clock-offsets

all: tile top

# synthesis
$(BUILD)/rel_tile/synth/synth.v: $(TILE_RTL) rtl/rel_tile.f tools/synth.tcl constraints/rel_tile_$(LAYOUT_GRADE)_func.sdc constraints/rel_tile_grade_$(LAYOUT_GRADE).sdc constraints/rel_tile_common.sdc
	$(call synth_run,rel_tile,$(BUILD)/rel_tile/synth,constraints/rel_tile_$(LAYOUT_GRADE)_func.sdc,rtl/rel_tile.f)

$(BUILD)/padauk_rel/synth/synth.v: $(TOP_RTL) rtl/padauk_rel.f tools/synth.tcl constraints/padauk_rel_$(LAYOUT_GRADE)_func.sdc constraints/padauk_rel_grade_$(LAYOUT_GRADE).sdc constraints/padauk_rel_common.sdc
	$(call synth_run,padauk_rel,$(BUILD)/padauk_rel/synth,constraints/padauk_rel_$(LAYOUT_GRADE)_func.sdc,rtl/padauk_rel.f,BOX=rel_tile)

synth: $(BUILD)/rel_tile/synth/synth.v $(BUILD)/padauk_rel/synth/synth.v

# Release 1.2's change: a copy of the block's RTL with the patch in eco/
# applied, and its synthesis, from which the metal ECO takes its logic
ECO := $(BUILD)/eco
$(ECO)/rtl/padauk_rel.f: $(TOP_RTL) rtl/padauk_rel.f eco/rtl.patch
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -s -p1 -d $(ECO) < eco/rtl.patch
	sed 's|^rtl/|$(ECO)/rtl/|' rtl/padauk_rel.f > $@

eco-rtl: $(ECO)/rtl/padauk_rel.f

$(ECO)/padauk_rel/synth/synth.v: $(ECO)/rtl/padauk_rel.f tools/synth.tcl constraints/padauk_rel_$(LAYOUT_GRADE)_func.sdc constraints/padauk_rel_grade_$(LAYOUT_GRADE).sdc constraints/padauk_rel_common.sdc
	$(call synth_run,padauk_rel,$(ECO)/padauk_rel/synth,constraints/padauk_rel_$(LAYOUT_GRADE)_func.sdc,$(ECO)/rtl/padauk_rel.f,BOX=rel_tile)

eco-synth: $(ECO)/padauk_rel/synth/synth.v

# Release 1.2's benches in a copy under $(ECO)/tb: the 1.1 benches with only
# their checks of ID and of 0x02C changed by eco/tb.patch, and the probe
# order bench of eco/tb
TB_FILES := $(shell find tb -type f)
ORDER_TB := $(wildcard eco/tb/*.sv)
$(ECO)/tb/padauk_rel_order_tb.sv: $(TB_FILES) eco/tb.patch $(ORDER_TB)
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	patch -s -p1 -d $(ECO) < eco/tb.patch
	cp $(ORDER_TB) $(ECO)/tb/

eco-tb: $(ECO)/tb/padauk_rel_order_tb.sv

# Every run of those benches on the changed RTL, and the four-state reset
# check on it. A run passes when it exits 0 and its last line is BENCH PASS
# (RESET CHECK PASS for the reset check). The order bench then runs on the
# base RTL, where its ID check and its strict order checks must fail, and
# cfg_boundary runs once more with the switch rule one cycle short, where
# the probe 4 cycles after the reset's edge must fail.
ECO_SIM := $(ECO)/sim
SYS_TESTS := traffic replay full_rings rotated probes registers mask_change core_reset cfg_reset both_resets reset_sweep virus
BLOCK_TESTS := smoke traffic full_rings rotated probes registers core_reset cfg_reset mask_change both_resets virus north_edges
CORNER_TESTS := replay_wrong_set wrapped_ring replay_full token_count probe_wait group_probes
ORDER_TESTS := registers strict loose write_boundary_on write_boundary_off e1 cfg_reset cfg_boundary reset_ports
SYS_BENCH := sys/rel_sys_pkg.sv sys/rel_sys_slice.sv sys/rel_sys_north.sv sys/rel_sys_axi.sv
CLOCK_GATE := tb/cells/ICGx1_ASAP7_75t_L.sv

# bench_verdict WORKDIR NAME STATUS PASSLINE: one line of the results
bench_verdict = if [ $(3) -eq 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "$(4)" ] && ! grep -q 'BENCH FAIL' $(1)/run.log; \
  then echo "pass  $(2)"; else echo "FAIL  $(2): $$(grep -m1 -E 'BENCH FAIL|FAIL|rror' $(1)/run.log)"; fi

eco-bench: eco-rtl eco-tb
	rm -rf $(ECO_SIM)
	mkdir -p $(ECO_SIM)
	(cat $(ECO)/rtl/padauk_rel.f; echo $(CLOCK_GATE); for file in $(SYS_BENCH) sys/padauk_rel_sys_tb.sv; do echo $(ECO)/tb/$$file; done) > $(ECO_SIM)/sys.f
	(cat $(ECO)/rtl/padauk_rel.f; echo $(CLOCK_GATE); for file in rel_ref_pkg.sv rel_slice_agent.sv padauk_rel_tb.sv; do echo $(ECO)/tb/$$file; done) > $(ECO_SIM)/block.f
	(cat $(ECO)/rtl/padauk_rel.f; echo $(CLOCK_GATE); for file in rel_ref_pkg.sv sys/rel_sys_pkg.sv sys/rel_sys_axi.sv padauk_rel_corner_tb.sv; do echo $(ECO)/tb/$$file; done) > $(ECO_SIM)/corner.f
	(cat $(ECO)/rtl/padauk_rel.f; echo $(CLOCK_GATE); for file in $(SYS_BENCH) padauk_rel_order_tb.sv; do echo $(ECO)/tb/$$file; done) > $(ECO_SIM)/order.f
	(cat $(ECO)/rtl/padauk_rel.f; echo $(CLOCK_GATE); echo $(ECO)/tb/rel_reset_check_tb.sv) > $(ECO_SIM)/reset.f
	(cat rtl/padauk_rel.f; echo $(CLOCK_GATE); for file in $(SYS_BENCH) padauk_rel_order_tb.sv; do echo $(ECO)/tb/$$file; done) > $(ECO_SIM)/order_base.f
	( for test in $(SYS_TESTS); do \
	    $(call bench_run,padauk_rel_sys_tb,$(ECO_SIM)/sys.f,$(ECO_SIM)/sys/$$test,+test=$$test) && status=0 || status=1; \
	    $(call bench_verdict,$(ECO_SIM)/sys/$$test,padauk_rel_sys_tb $$test,$$status,BENCH PASS); \
	  done; \
	  for test in $(BLOCK_TESTS); do \
	    $(call bench_run,padauk_rel_tb,$(ECO_SIM)/block.f,$(ECO_SIM)/block/$$test,+test=$$test) && status=0 || status=1; \
	    $(call bench_verdict,$(ECO_SIM)/block/$$test,padauk_rel_tb $$test,$$status,BENCH PASS); \
	  done; \
	  for test in $(CORNER_TESTS); do \
	    $(call bench_run,padauk_rel_corner_tb,$(ECO_SIM)/corner.f,$(ECO_SIM)/corner/$$test,+test=$$test) && status=0 || status=1; \
	    $(call bench_verdict,$(ECO_SIM)/corner/$$test,padauk_rel_corner_tb $$test,$$status,BENCH PASS); \
	  done; \
	  for test in $(ORDER_TESTS); do \
	    $(call bench_run,padauk_rel_order_tb,$(ECO_SIM)/order.f,$(ECO_SIM)/order/$$test,+test=$$test) && status=0 || status=1; \
	    $(call bench_verdict,$(ECO_SIM)/order/$$test,padauk_rel_order_tb $$test,$$status,BENCH PASS); \
	  done; \
	  $(call bench_run,rel_reset_check_tb,$(ECO_SIM)/reset.f,$(ECO_SIM)/reset) && status=0 || status=1; \
	  $(call bench_verdict,$(ECO_SIM)/reset,rel_reset_check_tb,$$status,RESET CHECK PASS: no control output of rel_tile or padauk_rel unknown after reset) \
	) | tee $(ECO_SIM)/results.txt
	echo "$$(grep -c '^pass' $(ECO_SIM)/results.txt) passed, $$(grep -c '^FAIL' $(ECO_SIM)/results.txt) failed on the changed RTL"
	for test in $(ORDER_TESTS); do \
	  $(call bench_run,padauk_rel_order_tb,$(ECO_SIM)/order_base.f,$(ECO_SIM)/order_base/$$test,+test=$$test) && status=0 || status=1; \
	  $(call bench_verdict,$(ECO_SIM)/order_base/$$test,padauk_rel_order_tb $$test on the base RTL,$$status,BENCH PASS); \
	done | tee $(ECO_SIM)/base_results.txt
	status=0; \
	for check in "registers:ID (000) reads 50524c01" "strict:under STRICT = 1, before the credit" "write_boundary_on:under STRICT = 1, before the credit"; do \
	  test=$${check%%:*}; pattern=$${check#*:}; \
	  if grep -q "BENCH FAIL.*$$pattern" $(ECO_SIM)/order_base/$$test/run.log; then \
	    echo "planted: the base RTL fails $$test: $$(grep -m1 "BENCH FAIL.*$$pattern" $(ECO_SIM)/order_base/$$test/run.log)"; \
	  else echo "the order bench's $$test run did not fail as it must on the base RTL"; status=1; fi; \
	done; \
	$(call bench_run,padauk_rel_order_tb,$(ECO_SIM)/order.f,$(ECO_SIM)/order_short/cfg_boundary,+test=cfg_boundary +switch_cycles=4) || true; \
	if [ "$$(grep -c 'BENCH FAIL cycle' $(ECO_SIM)/order_short/cfg_boundary/run.log)" = 1 ] && \
	   grep -q 'BENCH FAIL cycle.*under STRICT = 0, after cycle' $(ECO_SIM)/order_short/cfg_boundary/run.log && \
	   grep -q 'probe at R + 4: .*must follow STRICT = 0' $(ECO_SIM)/order_short/cfg_boundary/run.log; then \
	  echo "planted: cfg_boundary with the rule at 4 cycles fails: $$(grep -m1 'BENCH FAIL cycle' $(ECO_SIM)/order_short/cfg_boundary/run.log)"; \
	else echo "cfg_boundary with the rule at 4 cycles did not fail on the probe 4 cycles after the edge alone"; status=1; fi; \
	! grep -q '^FAIL' $(ECO_SIM)/results.txt && exit $$status

# The benches of release 1.4's two repairs, beside the released ones: the
# tile's replay beats that find recorded ways written back, and the block's
# mask switches that find a release taken by part of the mask, with its
# replay run under write-backs. FIX_RTL names the RTL folder, so that the
# same runs can be seen failing on an older release.
FIX_RTL ?= rtl
FIX_SIM ?= $(BUILD)/sim/fix
FIX_TILE_TESTS := replay_clean replay_clean_mix replay_writeback
FIX_BLOCK_TESTS := mask_split replay_writeback
FIX_BLOCK_BENCH := $(SYS_BENCH) sys/rel_fix_pkg.sv sys/rel_fix_slice.sv sys/padauk_rel_fix_tb.sv
# fix_verdict WORKDIR NAME STATUS: bench_verdict with the first error of the
# run, since the tile bench prints a bare BENCH FAIL after its errors
fix_verdict = if [ $(3) -eq 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/run.log; \
  then echo "pass  $(2)"; else echo "FAIL  $(2): $$(grep -m1 -E 'BENCH FAIL .|ERROR|rror' $(1)/run.log)"; fi

fix-bench:
	rm -rf $(FIX_SIM)
	mkdir -p $(FIX_SIM)
	(sed 's|^rtl/|$(FIX_RTL)/|' $(FIX_RTL)/rel_tile.f; echo $(CLOCK_GATE); cat tb/rel_tile_fix_tb.f) > $(FIX_SIM)/tile.f
	(sed 's|^rtl/|$(FIX_RTL)/|' $(FIX_RTL)/padauk_rel.f; echo $(CLOCK_GATE); for file in $(FIX_BLOCK_BENCH); do echo tb/$$file; done) > $(FIX_SIM)/block.f
	( for test in $(FIX_TILE_TESTS); do \
	    $(call bench_run,rel_tile_fix_tb,$(FIX_SIM)/tile.f,$(FIX_SIM)/tile/$$test,+test=$$test) && status=0 || status=1; \
	    $(call fix_verdict,$(FIX_SIM)/tile/$$test,rel_tile_fix_tb $$test,$$status); \
	  done; \
	  for test in $(FIX_BLOCK_TESTS); do \
	    $(call bench_run,padauk_rel_fix_tb,$(FIX_SIM)/block.f,$(FIX_SIM)/block/$$test,+test=$$test) && status=0 || status=1; \
	    $(call fix_verdict,$(FIX_SIM)/block/$$test,padauk_rel_fix_tb $$test,$$status); \
	  done \
	) | tee $(FIX_SIM)/results.txt
	echo "$$(grep -c '^pass' $(FIX_SIM)/results.txt) passed, $$(grep -c '^FAIL' $(FIX_SIM)/results.txt) failed on $(FIX_RTL)"
	! grep -q '^FAIL' $(FIX_SIM)/results.txt

# Hand mutants of the change's own lines (eco/hand_mutants.txt: name, file
# and edit, tab separated), each on a copy of the changed RTL, through the
# order bench's runs, registers first; every mutant must fail a run, and an
# edit that changes nothing fails the target
HAND := $(ECO)/hand
HAND_TESTS := $(ORDER_TESTS)
eco-hand-mutants: eco-rtl eco-tb
	rm -rf $(HAND)
	mkdir -p $(HAND)
	status=0; \
	while IFS='	' read -r name source edit; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  mkdir -p $(HAND)/$$name/rtl; \
	  cp $(ECO)/rtl/*.sv $(HAND)/$$name/rtl/; \
	  sed -i "$$edit" $(HAND)/$$name/rtl/$$source; \
	  if cmp -s $(ECO)/rtl/$$source $(HAND)/$$name/rtl/$$source; then echo "FAIL  $$name: the edit changes nothing"; status=1; continue; fi; \
	  (sed "s|^$(ECO)/rtl/|$(HAND)/$$name/rtl/|" $(ECO)/rtl/padauk_rel.f; echo $(CLOCK_GATE); \
	   for bench in $(SYS_BENCH) padauk_rel_order_tb.sv; do echo $(ECO)/tb/$$bench; done) > $(HAND)/$$name/order.f; \
	  caught=""; \
	  for test in $(HAND_TESTS); do \
	    $(call bench_run,padauk_rel_order_tb,$(HAND)/$$name/order.f,$(HAND)/$$name/$$test,+test=$$test) && run=0 || run=1; \
	    if [ $$run -ne 0 ] || [ "$$(tail -n 1 $(HAND)/$$name/$$test/run.log)" != "BENCH PASS" ]; then caught=$$test; break; fi; \
	  done; \
	  if [ -n "$$caught" ] && ! grep -q "^test $$caught, " $(HAND)/$$name/$$caught/run.log; then \
	    echo "FAIL  $$name: the mutant does not build: $$(grep -m1 'rror' $(HAND)/$$name/$$caught/run.log)"; status=1; \
	  elif [ -n "$$caught" ]; then echo "caught  $$name by $$caught: $$(grep -m1 -E 'BENCH FAIL|rror' $(HAND)/$$name/$$caught/run.log)"; \
	  else echo "SURVIVED  $$name"; status=1; fi; \
	done < eco/hand_mutants.txt | tee $(HAND)/results.txt; \
	echo "$$(grep -c '^caught' $(HAND)/results.txt) caught, $$(grep -c -v '^caught' $(HAND)/results.txt) not"; \
	! grep -q -v '^caught' $(HAND)/results.txt
# Metal change of the routed base block (eco/probe_order.eco): the change's
# gates on spares, their nets routed with every other wire held, spliced
# into the base's DEF. ECO_BASE holds the base's 5_eco.odb, 5_eco.v and
# final.def.
ECO_BASE   ?= $(BUILD)/padauk_rel
ECO_LAYOUT := $(BUILD)/padauk_rel_eco
ECO_CHANGE := eco/probe_order.eco
ECO_STAGE  := flow/top/metal_eco.tcl flow/top/metal_eco_route.tcl flow/top/metal_eco_final.tcl \
  scripts/eco_anchors.py scripts/eco_map.tcl scripts/eco_route_def.py

$(ECO_LAYOUT)/final.def: $(ECO_BASE)/5_eco.odb $(ECO_BASE)/5_eco.v $(ECO_CHANGE) $(ECO_STAGE) flow/common.tcl
	mkdir -p $(ECO_LAYOUT)/logs
	python3 scripts/eco_anchors.py $(ECO_CHANGE) $(ECO_BASE)/5_eco.v $(ECO_LAYOUT)/anchors.tcl > $(ECO_LAYOUT)/logs/anchors.log \
	  || (cat $(ECO_LAYOUT)/logs/anchors.log; exit 1)
	# a spare whose pins the held wires shut in is left for the next nearest,
	# up to three times
	rm -f $(ECO_LAYOUT)/exclude.txt
	for attempt in 1 2 3; do \
	  BASE=$(ECO_BASE) OUT=$(ECO_LAYOUT) CHANGE=$(ECO_CHANGE) SPARE_EXCLUDE=$(ECO_LAYOUT)/exclude.txt \
	    $(PNR_CMD) flow/top/metal_eco.tcl > $(ECO_LAYOUT)/logs/1_map_$$attempt.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/1_map_$$attempt.log; exit 1; }; \
	  python3 scripts/eco_route_def.py hold $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/nets.txt $(ECO_LAYOUT)/held.def || exit 1; \
	  HELD_DEF=$(ECO_LAYOUT)/held.def ROUTED_DEF=$(ECO_LAYOUT)/routed.def DRC_REPORT=$(ECO_LAYOUT)/route_drc.rpt \
	    $(PNR_CMD) flow/top/metal_eco_route.tcl > $(ECO_LAYOUT)/logs/2_route_$$attempt.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/2_route_$$attempt.log; exit 1; }; \
	  if [ ! -s $(ECO_LAYOUT)/route_drc.rpt ]; then echo "routed clean at attempt $$attempt"; break; fi; \
	  python3 scripts/eco_route_def.py blame $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/route_drc.rpt >> $(ECO_LAYOUT)/exclude.txt || exit 1; \
	  echo "attempt $$attempt: $$(grep -c '^violation' $(ECO_LAYOUT)/route_drc.rpt) violations, spares left out: $$(cat $(ECO_LAYOUT)/exclude.txt | tr '\n' ' ')"; \
	done
	test ! -s $(ECO_LAYOUT)/route_drc.rpt || { echo "the change's nets do not route clean"; exit 1; }
	python3 scripts/eco_route_def.py splice $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/nets.txt $(ECO_LAYOUT)/final.def
	OUT=$(ECO_LAYOUT) $(PNR_CMD) flow/top/metal_eco_final.tcl > $(ECO_LAYOUT)/logs/3_final.log 2>&1 || (tail -20 $(ECO_LAYOUT)/logs/3_final.log; exit 1)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(BUILD)/rel_tile/final.gds flow/gds.py
	python3 flow/gds.py $(ECO_LAYOUT)/final.def $@ padauk_rel $(BUILD)/rel_tile/views/rel_tile.lef $(BUILD)/rel_tile/final.gds > $(ECO_LAYOUT)/logs/gds.log 2>&1 || (tail -5 $(ECO_LAYOUT)/logs/gds.log; exit 1)

eco-layout: $(ECO_LAYOUT)/final.gds

# the change's checks: no cell added, removed or moved and only the change's
# nets rerouted (and once on a copy with one cell moved, which must fail),
# equivalence with the patched RTL (and once with the change's gate before
# axi_rdata[0] swapped for its dual, which must fail), setup and hold at
# both grades at SS and FF, judged on the slacks as the timer holds them
# (and once with a hold slack of -4e-18 s, which must fail)
eco-check: $(ECO_LAYOUT)/final.gds $(ECO)/rtl/padauk_rel.f $(ECO)/padauk_rel/synth/synth.v scripts/eco_compare.py flow/top/metal_eco_timing.tcl scripts/slack_check.py
	python3 scripts/eco_compare.py $(ECO_BASE)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/nets.txt > $(ECO_LAYOUT)/compare.txt; \
	  status=$$?; cat $(ECO_LAYOUT)/compare.txt; exit $$status
	python3 scripts/eco_compare.py --plant $(ECO_BASE)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/nets.txt > $(ECO_LAYOUT)/compare_planted.txt; \
	  status=$$?; echo "planted: $$(grep -m1 '^MISS' $(ECO_LAYOUT)/compare_planted.txt)"; \
	  [ $$status -eq 1 ] || { echo "the layout comparison passed a moved cell"; exit 1; }
	# The proof takes no synthesis stages as hints: the changed netlist was
	# not synthesized from the patched RTL, and with the patched synthesis'
	# stages the proof was still open after 15 minutes (9 s without).
	mkdir -p $(ECO_LAYOUT)/no_hints
	$(call equiv_run,padauk_rel,$(ECO)/rtl/padauk_rel.f,$(ECO_LAYOUT)/final.v,$(ECO_LAYOUT)/no_hints,$(BUILD)/equiv/padauk_rel_eco,rel_tile)
	$(call equiv_planted,padauk_rel,$(ECO)/rtl/padauk_rel.f,$(ECO_LAYOUT)/final.v,$(ECO_LAYOUT)/no_hints,$(BUILD)/equiv/padauk_rel_eco_planted,rel_tile,u_regs.axi_rdata[0])
	for mode in func 1600_func; do for corner in slow fast; do \
	  DIR=$(ECO_LAYOUT) MODE=$$mode CORNER=$$corner $(PNR_CMD) flow/top/metal_eco_timing.tcl > $(ECO_LAYOUT)/logs/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	grep -h '^eco timing\|^eco exact' $(ECO_LAYOUT)/logs/timing_*.log | tee $(ECO_LAYOUT)/timing.txt
	test $$(grep -c '^eco timing' $(ECO_LAYOUT)/timing.txt) -eq 4
	sed '/^eco exact/s/ hold [^ ]* s/ hold -4e-18 s/' $(ECO_LAYOUT)/timing.txt > $(ECO_LAYOUT)/timing_planted.txt
	if python3 scripts/slack_check.py 'eco exact' 4 $(ECO_LAYOUT)/timing_planted.txt > $(ECO_LAYOUT)/timing_fault.log; then \
	  echo "the timing check passed a hold slack of -4e-18 s"; exit 1; fi
	echo "planted: $$(grep -m1 '^MISS' $(ECO_LAYOUT)/timing_fault.log)"
	python3 scripts/slack_check.py 'eco exact' 4 $(ECO_LAYOUT)/timing.txt
	grep -h '^eco electrical' $(ECO_LAYOUT)/logs/timing_*.log | tee $(ECO_LAYOUT)/electrical.txt
	test $$(grep -c '^eco electrical' $(ECO_LAYOUT)/electrical.txt) -eq 4
	awk '$$5 + 0 > 0 || $$11 + 0 > 0 { bad = 1 } END { exit bad }' $(ECO_LAYOUT)/electrical.txt

# Trial of the change on spares placed into a copy of the unchanged base
# (flow/top/eco_trial_spares.tcl), counted by cell type and timed at 1.6 GHz
# on wires estimated from the placement; make eco-layout ECO_BASE=$(BUILD)/eco_trial/base
# then lays it out on that copy
ECO_TRIAL := $(BUILD)/eco_trial
$(ECO_TRIAL)/base/5_eco.odb: $(BUILD)/padauk_rel/5_eco.odb flow/top/eco_trial_spares.tcl
	mkdir -p $(ECO_TRIAL)/base
	BASE_ODB=$(BUILD)/padauk_rel/5_eco.odb OUT=$(ECO_TRIAL)/base $(PNR_CMD) flow/top/eco_trial_spares.tcl > $(ECO_TRIAL)/base/spares.log 2>&1 \
	  || (tail -20 $(ECO_TRIAL)/base/spares.log; exit 1)
	cp $(ECO_TRIAL)/base/5_eco.def $(ECO_TRIAL)/base/final.def

eco-trial: $(ECO_TRIAL)/base/5_eco.odb $(ECO_CHANGE) flow/top/eco_trial_timing.tcl scripts/eco_anchors.py scripts/eco_map.tcl
	python3 scripts/eco_anchors.py $(ECO_CHANGE) $(BUILD)/padauk_rel/5_eco.v $(ECO_TRIAL)/anchors.tcl > $(ECO_TRIAL)/anchors.log \
	  || (cat $(ECO_TRIAL)/anchors.log; exit 1)
	BASE_ODB=$(ECO_TRIAL)/base/5_eco.odb OUT=$(ECO_TRIAL) CHANGE=$(ECO_CHANGE) ANCHORS=$(ECO_TRIAL)/anchors.tcl \
	  $(PNR_CMD) flow/top/eco_trial_timing.tcl > $(ECO_TRIAL)/trial.log 2>&1 || (tail -20 $(ECO_TRIAL)/trial.log; exit 1)
	cat $(ECO_TRIAL)/trial.txt

# tile: floorplan, placement
$(BUILD)/rel_tile/1_floorplan.odb: $(BUILD)/rel_tile/synth/synth.v flow/common.tcl flow/settings.tcl flow/scan.tcl flow/tile/floorplan.tcl flow/tile/pin_positions.tcl
	$(call pnr_run,flow/tile/floorplan.tcl,$(BUILD)/rel_tile/logs/1_floorplan.log)

$(BUILD)/rel_tile/2_place.odb: $(BUILD)/rel_tile/1_floorplan.odb flow/tile/place.tcl flow/spares.tcl
	$(call pnr_run,flow/tile/place.tcl,$(BUILD)/rel_tile/logs/2_place.log)

tile: $(BUILD)/rel_tile/2_place.odb

$(BUILD)/rel_tile/3_cts.odb: $(BUILD)/rel_tile/2_place.odb flow/tile/cts.tcl flow/spares.tcl $(PNR_HOOKS)
	$(call pnr_run,flow/tile/cts.tcl,$(BUILD)/rel_tile/logs/3_cts.log)

$(BUILD)/rel_tile/4_route.odb: $(BUILD)/rel_tile/3_cts.odb flow/tile/route.tcl
	$(call pnr_run,flow/tile/route.tcl,$(BUILD)/rel_tile/logs/4_route.log)

$(BUILD)/rel_tile/final.gds: $(BUILD)/rel_tile/4_route.odb flow/gds.py
	cp $(BUILD)/rel_tile/4_route.def $(BUILD)/rel_tile/final.def
	python3 flow/gds.py $(BUILD)/rel_tile/final.def $@ rel_tile > $(BUILD)/rel_tile/logs/gds.log 2>&1 || (tail -5 $(BUILD)/rel_tile/logs/gds.log; exit 1)

tile-route: $(BUILD)/rel_tile/final.gds

# block: floorplan, placement
# tile views, one corner a session
VIEW_STAGE ?= 4_route
export VIEW_STAGE

$(BUILD)/rel_tile/views/rel_tile.lef: $(BUILD)/rel_tile/$(VIEW_STAGE).odb flow/tile/views.tcl
	for corner in slow typical fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/tile/views.tcl > $(BUILD)/rel_tile/logs/views_$$corner.log 2>&1 || exit 1; \
	done

$(BUILD)/padauk_rel/1_floorplan.odb: $(BUILD)/padauk_rel/synth/synth.v $(BUILD)/rel_tile/views/rel_tile.lef flow/top/floorplan.tcl flow/top/edge_pin_positions.tcl flow/common.tcl flow/settings.tcl flow/scan.tcl
	$(call pnr_run,flow/top/floorplan.tcl,$(BUILD)/padauk_rel/logs/1_floorplan.log)

$(BUILD)/padauk_rel/2_place.odb: $(BUILD)/padauk_rel/1_floorplan.odb flow/top/place.tcl flow/scan.tcl flow/spares.tcl $(PNR_HOOKS)
	$(call pnr_run,flow/top/place.tcl,$(BUILD)/padauk_rel/logs/2_place.log)

top: $(BUILD)/padauk_rel/2_place.odb

$(BUILD)/padauk_rel/3_cts.odb: $(BUILD)/padauk_rel/2_place.odb flow/top/cts.tcl flow/top/clock_groups.tcl flow/spares.tcl $(PNR_HOOKS)
	$(call pnr_run,flow/top/cts.tcl,$(BUILD)/padauk_rel/logs/3_cts.log)

$(BUILD)/padauk_rel/4_route.odb: $(BUILD)/padauk_rel/3_cts.odb flow/top/route.tcl
	$(call pnr_run,flow/top/route.tcl,$(BUILD)/padauk_rel/logs/4_route.log)

# the ECO stage on the routed block: repair, then the hold misses that the
# sign-off's corners would see, each corner read in a session of its own,
# setup recovery, input swaps for the last hold misses, the last slews,
# setup at SS by SLVT twins, a later clock leaf for an input register that
# no twin can mend, and slower cells on the hold paths left under the floor
$(BUILD)/padauk_rel/5_eco.odb: $(BUILD)/padauk_rel/4_route.odb flow/top/eco.tcl flow/top/hold_paths.tcl flow/top/hold_fix.tcl flow/top/setup_recover.tcl flow/top/hold_swap.tcl flow/top/slew_fix.tcl flow/top/setup_lift.tcl flow/top/setup_skew.tcl flow/top/hold_trim.tcl $(PNR_HOOKS)
	rm -f $(BUILD)/padauk_rel/setup_lift_kept.txt $(BUILD)/padauk_rel/hold_trim_kept.txt
	$(call pnr_run,flow/top/eco.tcl,$(BUILD)/padauk_rel/logs/5_eco_repair.log)
	for corner in fast slow; do \
	  CORNER=$$corner $(PNR_CMD) flow/top/hold_paths.tcl > $(BUILD)/padauk_rel/logs/5_eco_hold_$$corner.log 2>&1 || exit 1; \
	done
	$(call pnr_run,flow/top/hold_fix.tcl,$(BUILD)/padauk_rel/logs/5_eco.log)
	for round in 1 2; do for corner in slow fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/top/setup_recover.tcl > $(BUILD)/padauk_rel/logs/5_eco_recover_$${round}_$$corner.log 2>&1 || exit 1; \
	done; done
	for corner in fast slow; do \
	  CORNER=$$corner $(PNR_CMD) flow/top/hold_swap.tcl > $(BUILD)/padauk_rel/logs/5_eco_hold_swap_$$corner.log 2>&1 || exit 1; \
	done
	$(call pnr_run,flow/top/slew_fix.tcl,$(BUILD)/padauk_rel/logs/5_eco_slew_fix.log)
	for round in 1 2; do for corner in slow fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/top/setup_lift.tcl > $(BUILD)/padauk_rel/logs/5_eco_lift_$${round}_$$corner.log 2>&1 || exit 1; \
	done; done
	for corner in slow fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/top/setup_skew.tcl > $(BUILD)/padauk_rel/logs/5_eco_skew_$$corner.log 2>&1 || exit 1; \
	done
	for round in 1 2; do for corner in fast slow; do \
	  CORNER=$$corner $(PNR_CMD) flow/top/hold_trim.tcl > $(BUILD)/padauk_rel/logs/5_eco_trim_$${round}_$$corner.log 2>&1 || exit 1; \
	done; done

$(BUILD)/padauk_rel/final.gds: $(BUILD)/padauk_rel/5_eco.odb $(BUILD)/rel_tile/final.gds flow/gds.py
	cp $(BUILD)/padauk_rel/5_eco.def $(BUILD)/padauk_rel/final.def
	python3 flow/gds.py $(BUILD)/padauk_rel/final.def $@ padauk_rel $(BUILD)/rel_tile/views/rel_tile.lef $(BUILD)/rel_tile/final.gds > $(BUILD)/padauk_rel/logs/gds.log 2>&1 || (tail -5 $(BUILD)/padauk_rel/logs/gds.log; exit 1)

top-route: $(BUILD)/padauk_rel/final.gds

views: $(BUILD)/rel_tile/views/rel_tile.lef

# The block layout that the block's views, the hand-off and the own checks
# read: the base block (padauk_rel, the files of its 5_eco stage), or the
# metal change made on it (padauk_rel_eco, its final files and the patched
# RTL). BLOCK_MADE is the file whose rule writes the layout's database,
# netlist and parasitics.
BLOCK_LAYOUT ?= padauk_rel
BLOCK := $(BUILD)/$(BLOCK_LAYOUT)
ifeq ($(BLOCK_LAYOUT),padauk_rel)
BLOCK_STAGE := 5_eco
BLOCK_MADE  := $(BLOCK)/5_eco.odb
BLOCK_RTL   := rtl
BLOCK_TB    := tb
CHECKS_DIR  :=
else ifeq ($(BLOCK_LAYOUT),padauk_rel_eco)
BLOCK_STAGE := final
BLOCK_MADE  := $(ECO_LAYOUT)/final.def
BLOCK_RTL   := $(ECO)/rtl
BLOCK_TB    := $(ECO)/tb
CHECKS_DIR  := /$(BLOCK_LAYOUT)
else
$(error BLOCK_LAYOUT is padauk_rel or padauk_rel_eco, not $(BLOCK_LAYOUT))
endif

# each register group's mean clock arrival against the mean of all the
# block's registers, and the north inputs' worst paths, at SS and FF at the
# 1.6 GHz grade, on the block layout
clock-offsets: $(BLOCK_MADE) flow/top/clock_offsets.tcl flow/top/clock_groups.tcl
	mkdir -p $(BLOCK)/logs
	for corner in slow fast; do \
	  DIR=$(BLOCK) STAGE=$(BLOCK_STAGE) CORNER=$$corner $(PNR_CMD) flow/top/clock_offsets.tcl > $(BLOCK)/logs/clock_offsets_$$corner.log 2>&1 \
	    || { tail -5 $(BLOCK)/logs/clock_offsets_$$corner.log; exit 1; }; \
	  grep -E '^(clock offset|north inputs)' $(BLOCK)/logs/clock_offsets_$$corner.log; \
	done

# block_views FOLDER STAGE MADE: the block's views, one corner a session
define block_views
$(BUILD)/$(1)/views/padauk_rel.lef: $(3) flow/top/views.tcl
	mkdir -p $(BUILD)/$(1)/logs
	for corner in slow typical fast; do \
	  LAYOUT=$(1) STAGE=$(2) CORNER=$$$$corner $(PNR_CMD) flow/top/views.tcl > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 || exit 1; \
	done
endef
$(eval $(call block_views,padauk_rel,5_eco,$(BUILD)/padauk_rel/5_eco.odb))
$(eval $(call block_views,padauk_rel_eco,final,$(ECO_LAYOUT)/final.def))

block-views: $(BLOCK)/views/padauk_rel.lef

# Hand-off views of both levels in $(BUILD)/handoff, from the last stage of
# each: GDS, LEF, Liberty and SPEF by corner, the routed netlist with and
# without its physical cells, and stand-alone constraints by mode and corner.
# The metal change's block has its own folder, padauk_rel_eco, with the
# same files.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast
MODES   := func shift 1600_func 1600_shift

# handoff_level LEVEL FOLDER STAGE MADE [TILE VIEWS]: the level's files in
# $(HANDOFF)/FOLDER from $(BUILD)/FOLDER, whose rule for MADE writes them
define handoff_level
$(HANDOFF)/$(2)/$(1).gds: $(BUILD)/$(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(1)_%.lib: $(BUILD)/$(2)/views/$(1).lef
	mkdir -p $$(@D)
	cp $(BUILD)/$(2)/views/$(1)_$$*.lib $$@

$(HANDOFF)/$(2)/$(1).v: $(4)
	mkdir -p $$(@D)
	cp $(BUILD)/$(2)/$(3).v $$@

$(HANDOFF)/$(2)/$(1)_logic.v: $(HANDOFF)/$(2)/$(1).v scripts/strip_physical.py
	python3 scripts/strip_physical.py $$< > $$@

$(HANDOFF)/$(2)/$(1)_%.spef: $(4) flow/handoff_spef.tcl $(5)
	mkdir -p $$(@D)
	DESIGN=$(1) LAYOUT=$(2) STAGE=$(3) CORNER=$$* OUT=$$@ $(PNR_CMD) flow/handoff_spef.tcl > $(BUILD)/$(2)/logs/handoff_spef_$$*.log 2>&1 \
	  || (tail -20 $(BUILD)/$(2)/logs/handoff_spef_$$*.log; exit 1)

# each mode and corner in a session of its own: a second SDC in one session
# cannot replace the first one's delays from a reference pin
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$$(eval $$(call handoff_sdc,$(1),$(2),$(3),$(mode),$(corner)))))

HANDOFF_FILES_$(2) := $(HANDOFF)/$(2)/$(1).gds $(HANDOFF)/$(2)/$(1).lef $(HANDOFF)/$(2)/$(1).v $(HANDOFF)/$(2)/$(1)_logic.v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(2)/$(1)_$(corner).lib $(HANDOFF)/$(2)/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(2)/$(1)_$(mode)_$(corner).sdc $(HANDOFF)/$(2)/$(1)_$(mode)_$(corner)_netlist.sdc))
endef

# handoff_sdc LEVEL FOLDER STAGE MODE CORNER: both copies of one mode's constraints
define handoff_sdc
$(HANDOFF)/$(2)/$(1)_$(4)_$(5).sdc $(HANDOFF)/$(2)/$(1)_$(4)_$(5)_netlist.sdc &: $(HANDOFF)/$(2)/$(1)_$(5).spef constraints/$(1)_common.sdc constraints/$(1)_$(4).sdc flow/handoff_sdc.tcl
	DESIGN=$(1) LAYOUT=$(2) STAGE=$(3) MODE=$(4) CORNER=$(5) SPEF=$(HANDOFF)/$(2)/$(1)_$(5).spef \
	  OUT=$(HANDOFF)/$(2)/$(1)_$(4)_$(5).sdc OUT_NETLIST=$(HANDOFF)/$(2)/$(1)_$(4)_$(5)_netlist.sdc \
	  $(PNR_CMD) flow/handoff_sdc.tcl > $(BUILD)/$(2)/logs/handoff_sdc_$(4)_$(5).log 2>&1 \
	  || (tail -20 $(BUILD)/$(2)/logs/handoff_sdc_$(4)_$(5).log; exit 1)
endef

$(eval $(call handoff_level,rel_tile,rel_tile,4_route,$(BUILD)/rel_tile/4_route.odb))
$(eval $(call handoff_level,padauk_rel,padauk_rel,5_eco,$(BUILD)/padauk_rel/5_eco.odb,$(BUILD)/rel_tile/views/rel_tile.lef))
$(eval $(call handoff_level,padauk_rel,padauk_rel_eco,final,$(ECO_LAYOUT)/final.def,$(BUILD)/rel_tile/views/rel_tile.lef))
HANDOFF_FILES := $(HANDOFF_FILES_rel_tile) $(HANDOFF_FILES_padauk_rel)

$(HANDOFF)/rel_tile/rel_tile.lef: $(BUILD)/rel_tile/views/rel_tile.lef
	mkdir -p $(@D)
	cp $< $@

# the block's supply pins on M9 where the bumps land, from the floorplan's
# bumps (the metal change keeps the base's) and the feed points of its sign-off
$(HANDOFF)/%/padauk_rel.lef: $(BUILD)/%/views/padauk_rel.lef $(BUILD)/padauk_rel/bumps.tcl scripts/handoff_lef.py signoff/%.toml
	mkdir -p $(@D)
	python3 scripts/handoff_lef.py $< $(BUILD)/padauk_rel/bumps.tcl signoff/$*.toml > $@.part
	mv $@.part $@

# Written at every call, so that it names the commit of the checkout. The
# base block's list stands at the top of the hand-off, the metal change's in
# its folder; each names the layout and metal revision of its folders.
REVISION_rel_tile       := rel_tile=rel_tile of release 1.2, the same under metal revisions 01 and 02
REVISION_padauk_rel     := padauk_rel=padauk_rel, metal revision 01 of release 1.2 (the base block)
REVISION_padauk_rel_eco := padauk_rel_eco=padauk_rel, metal revision 02 of release 1.2 (the base block's layout with the strict probe order change on its spare cells)
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/manifest.py FORCE
	python3 scripts/manifest.py $(HANDOFF) "$(REVISION_rel_tile)" "$(REVISION_padauk_rel)" > $@.part
	mv $@.part $@

$(HANDOFF)/padauk_rel_eco/MANIFEST.txt: $(HANDOFF_FILES_rel_tile) $(HANDOFF_FILES_padauk_rel_eco) scripts/manifest.py FORCE
	python3 scripts/manifest.py $(HANDOFF) "$(REVISION_rel_tile)" "$(REVISION_padauk_rel_eco)" > $@.part
	mv $@.part $@

HANDOFF_MANIFEST := $(if $(CHECKS_DIR),$(HANDOFF)/$(BLOCK_LAYOUT)/MANIFEST.txt,$(HANDOFF)/MANIFEST.txt)
handoff: $(HANDOFF_MANIFEST)
	cat $<

FORCE:

# Each level's Liberty against its routed netlist and SPEF, port by port at
# every corner (and at SS under the 1.6 GHz grade's constraints), with the
# ports bare as the views were written and driven as the specification
# drives them, and the ports' slacks at both grades as signed off; fails where an arc differs by more than
# 3 ps, and once on a copy of the tile's slow view with one arc moved by 5 ps.
# For the metal change only its block is checked (the tile is the base's),
# and the arc is moved in a copy of the block's slow view.
LIBERTY_CHECK := $(BUILD)/liberty_check$(CHECKS_DIR)
ifeq ($(BLOCK_LAYOUT),padauk_rel)
LIBERTY_LEVELS := rel_tile padauk_rel
LIBERTY_PLANT  := rel_tile rel_req_valid
else
LIBERTY_LEVELS := padauk_rel
LIBERTY_PLANT  := padauk_rel axi_awvalid
endif
PLANT_LEVEL := $(firstword $(LIBERTY_PLANT))
PLANT_PORT  := $(lastword $(LIBERTY_PLANT))
# the hand-off folder of a level, named in the shell
handoff_folder = $$([ $(1) = rel_tile ] && echo rel_tile || echo $(BLOCK_LAYOUT))
liberty_run = DESIGN=$(1) LAYOUT=$(call handoff_folder,$(1)) CORNER=$(2) DRIVE=$(3) VIEW=$(4) HANDOFF=$(HANDOFF) CONTEXT=$(LIBERTY_CHECK)/$(1)_context.v \
  OUT=$(LIBERTY_CHECK)/$(1)_$(2)_$(3)_$(4).tsv $(5) $(PNR_CMD) flow/liberty_check.tcl > $(LIBERTY_CHECK)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
  || (tail -10 $(LIBERTY_CHECK)/$(1)_$(2)_$(3)_$(4).log; exit 1)
# the same under the 1.6 GHz grade's constraints, the files named with 1600
liberty_run_1600 = $(call liberty_run,$(1),$(2),$(3)_1600,$(4),MODE=1600_func DRIVE=$(3) $(5))

liberty-check: $(HANDOFF_MANIFEST) flow/liberty_check.tcl scripts/liberty_check.py
	mkdir -p $(LIBERTY_CHECK)
	for level in $(LIBERTY_LEVELS); do \
	  python3 scripts/liberty_check.py context $(HANDOFF)/$(call handoff_folder,$$level)/$${level}_logic.v $$level > $(LIBERTY_CHECK)/$${level}_context.v || exit 1; \
	  for corner in $(CORNERS); do for drive in bare driven; do \
	    $(call liberty_run,$${level},$${corner},$${drive},layout) || exit 1; \
	    $(call liberty_run,$${level},$${corner},$${drive},liberty) || exit 1; \
	  done; \
	  $(call liberty_run,$${level},$${corner},signoff,layout,COPY=netlist) || exit 1; \
	  $(call liberty_run_1600,$${level},$${corner},signoff,layout,COPY=netlist) || exit 1; \
	  done; \
	  for drive in bare driven; do \
	    $(call liberty_run_1600,$${level},slow,$${drive},layout) || exit 1; \
	    $(call liberty_run_1600,$${level},slow,$${drive},liberty) || exit 1; \
	  done; \
	done
	python3 scripts/liberty_check.py plant $(HANDOFF)/$(call handoff_folder,$(PLANT_LEVEL))/$(PLANT_LEVEL)_slow.lib $(PLANT_PORT) 5 > $(LIBERTY_CHECK)/$(PLANT_LEVEL)_slow_planted.lib
	$(call liberty_run,$(PLANT_LEVEL),slow,bare,planted,LIB=$(LIBERTY_CHECK)/$(PLANT_LEVEL)_slow_planted.lib)
	if python3 scripts/liberty_check.py compare $(PLANT_LEVEL) slow bare $(LIBERTY_CHECK)/$(PLANT_LEVEL)_slow_bare_layout.tsv \
	  $(LIBERTY_CHECK)/$(PLANT_LEVEL)_slow_bare_planted.tsv > $(LIBERTY_CHECK)/planted.txt; then \
	  echo "the Liberty check passed a view with one arc moved by 5 ps"; exit 1; fi
	grep -q '^MISS $(PLANT_LEVEL) slow bare: $(PLANT_PORT)' $(LIBERTY_CHECK)/planted.txt || (cat $(LIBERTY_CHECK)/planted.txt; exit 1)
	echo "planted: $$(grep -m1 '^MISS' $(LIBERTY_CHECK)/planted.txt)"
	python3 scripts/liberty_check.py compare $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(CORNERS),$(foreach drive,bare driven,\
	  $(level) $(corner) $(drive) $(LIBERTY_CHECK)/$(level)_$(corner)_$(drive)_layout.tsv $(LIBERTY_CHECK)/$(level)_$(corner)_$(drive)_liberty.tsv))) \
	  $(foreach level,$(LIBERTY_LEVELS),$(foreach drive,bare driven,\
	  $(level) slow_1600 $(drive) $(LIBERTY_CHECK)/$(level)_slow_$(drive)_1600_layout.tsv $(LIBERTY_CHECK)/$(level)_slow_$(drive)_1600_liberty.tsv)) \
	  > $(LIBERTY_CHECK)/summary.txt; status=$$?; cat $(LIBERTY_CHECK)/summary.txt; \
	python3 scripts/liberty_check.py slacks $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(CORNERS),\
	  $(level) $(corner) $(LIBERTY_CHECK)/$(level)_$(corner)_signoff_layout.tsv)) > $(LIBERTY_CHECK)/slacks.txt || exit 1; \
	python3 scripts/liberty_check.py slacks $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(CORNERS),\
	  $(level) $(corner)_1600 $(LIBERTY_CHECK)/$(level)_$(corner)_signoff_1600_layout.tsv)) > $(LIBERTY_CHECK)/slacks_1600.txt || exit 1; \
	echo "1.5 GHz grade"; cat $(LIBERTY_CHECK)/slacks.txt; echo "1.6 GHz grade"; cat $(LIBERTY_CHECK)/slacks_1600.txt; exit $$status

# Power of both levels at TT from the benches' traffic and virus runs on
# the hand-off netlists of the tile and of the block layout (BLOCK_LAYOUT).
# The block's own cells are timed with the tiles as their RTL, and each tile
# counts with its own bench's run of the same kind, as the sign-off counts a
# hardened block. The metal change's block runs in the change's copy of the
# block bench, whose ID check expects its metal revision.
POWER := $(BUILD)/power$(CHECKS_DIR)
POWER_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
power: $(HANDOFF_MANIFEST) flow/power.tcl $(if $(CHECKS_DIR),$(ECO)/tb/padauk_rel_order_tb.sv)
	mkdir -p $(POWER)/cells
	for model in $(POWER_MODELS); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(POWER)/cells/$$(basename $$model .v)_$$vt.v; done; done
	(ls $(abspath $(POWER))/cells/*.v; echo $(HANDOFF)/rel_tile/rel_tile_logic.v; cat tb/rel_tile_tb.f) > $(POWER)/rel_tile.f
	(ls $(abspath $(POWER))/cells/*.v; cat rtl/rel_tile.f; echo $(HANDOFF)/$(BLOCK_LAYOUT)/padauk_rel_logic.v; sed 's|^tb/|$(BLOCK_TB)/|' tb/padauk_rel_tb.f) > $(POWER)/padauk_rel.f
	for test in traffic virus; do \
	  $(call sim_dump_run,rel_tile_tb,$(POWER)/rel_tile.f,$(POWER)/rel_tile_$$test,+test=$$test) || (tail -4 $(POWER)/rel_tile_$$test/run.log; exit 1); \
	  $(call sim_dump_run,padauk_rel_tb,$(POWER)/padauk_rel.f,$(POWER)/padauk_rel_$$test,+test=$$test) || (tail -4 $(POWER)/padauk_rel_$$test/run.log; exit 1); \
	  for level in rel_tile padauk_rel; do \
	    DESIGN=$$level LAYOUT=$(call handoff_folder,$$level) HANDOFF=$(HANDOFF) SCOPE=$${level}_tb/dut VCD=$(POWER)/$${level}_$$test/run.vcd \
	      $(PNR_CMD) flow/power.tcl > $(POWER)/$${level}_$$test.rpt 2>&1 || (tail -5 $(POWER)/$${level}_$$test.rpt; exit 1); \
	    rm $(POWER)/$${level}_$$test/run.vcd; \
	  done; \
	done
	for test in traffic virus; do \
	  tile=$$(awk '$$1 == "Total" { print $$5 * 1000 }' $(POWER)/rel_tile_$$test.rpt); \
	  top=$$(awk '$$1 == "Total" { print $$5 * 1000 }' $(POWER)/padauk_rel_$$test.rpt); \
	  [ -n "$$tile" ] && [ -n "$$top" ] || exit 1; \
	  awk -v test=$$test -v tile=$$tile -v top=$$top 'BEGIN { printf "power %s at TT: tile %.2f mW, top own %.2f mW, block %.2f mW\n", test, tile, top, top + 8 * tile }'; \
	done > $(POWER)/summary.txt; status=$$?; cat $(POWER)/summary.txt; exit $$status

# timing of the routed block (BLOCK_LAYOUT) with the tiles' own netlists
# and parasitics, in both modes at SS and FF; fails on a negative slack as
# the timer holds it, and once, on the same figures, when 1 ns of slack is
# asked for, and once with a hold slack of -4e-18 s
flat: $(BLOCK_MADE) scripts/slack_check.py
	mkdir -p $(BLOCK)/logs
	for corner in slow fast; do \
	  LAYOUT=$(BLOCK_LAYOUT) CORNER=$$corner STAGE=$(BLOCK_STAGE) TILE_STAGE=4_route $(PNR_CMD) flow/flat_timing.tcl > $(BLOCK)/logs/flat_$$corner.log 2>&1 || exit 1; \
	done
	grep -h '^flat .*worst setup\|^flat exact' $(BLOCK)/logs/flat_slow.log $(BLOCK)/logs/flat_fast.log | tee $(BLOCK)/flat/summary.txt
	test $$(grep -c '^flat .*worst setup' $(BLOCK)/flat/summary.txt) -eq 8
	if python3 scripts/slack_check.py 'flat exact' 8 $(BLOCK)/flat/summary.txt --limit-ps 1000 > $(BLOCK)/flat/need_fault.log; then \
	  echo "the flat check passed 1 ns of slack"; exit 1; fi
	echo "planted: asked for 1 ns of slack: $$(grep -m1 '^MISS' $(BLOCK)/flat/need_fault.log)"
	sed '/^flat exact/s/ hold [^ ]* s/ hold -4e-18 s/' $(BLOCK)/flat/summary.txt > $(BLOCK)/flat/summary_planted.txt
	if python3 scripts/slack_check.py 'flat exact' 8 $(BLOCK)/flat/summary_planted.txt > $(BLOCK)/flat/hold_fault.log; then \
	  echo "the flat check passed a hold slack of -4e-18 s"; exit 1; fi
	echo "planted: $$(grep -m1 '^MISS' $(BLOCK)/flat/hold_fault.log)"
	python3 scripts/slack_check.py 'flat exact' 8 $(BLOCK)/flat/summary.txt

# Floorplan and scan targets, and the check seen failing on planted
# defects: both placed levels of the base, or the metal change's routed
# block, whose used spares the change's list names, with an unused spare's
# input left open, a spare flop in the south band and a used spare left off
# the list
ifeq ($(BLOCK_LAYOUT),padauk_rel)
check-floorplan: tile top
	for design in rel_tile padauk_rel; do \
	  DESIGN=$$design STAGE=2_place $(PNR_CMD) scripts/check_floorplan.tcl > $(BUILD)/$$design/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|MISS|spares)|passed' $(BUILD)/$$design/logs/check_floorplan.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	for fault in pin chain supply float; do \
	  if DESIGN=rel_tile STAGE=2_place FAULT=$$fault $(PNR_CMD) scripts/check_floorplan.tcl > $(BUILD)/rel_tile/logs/check_fault_$$fault.log 2>&1; then \
	    echo "the floorplan check passed a planted $$fault defect"; exit 1; \
	  fi; \
	  echo "planted $$fault defect: $$(grep -m1 '^MISS' $(BUILD)/rel_tile/logs/check_fault_$$fault.log)"; \
	done
	for fault in orient balance south; do \
	  if DESIGN=padauk_rel STAGE=2_place FAULT=$$fault $(PNR_CMD) scripts/check_floorplan.tcl > $(BUILD)/padauk_rel/logs/check_fault_$$fault.log 2>&1; then \
	    echo "the floorplan check passed a planted $$fault defect"; exit 1; \
	  fi; \
	  echo "planted $$fault defect: $$(grep -m1 '^MISS' $(BUILD)/padauk_rel/logs/check_fault_$$fault.log)"; \
	done
else
check-floorplan: $(BLOCK_MADE)
	mkdir -p $(BLOCK)/logs
	DESIGN=padauk_rel LAYOUT=$(BLOCK_LAYOUT) STAGE=$(BLOCK_STAGE) SPARES_USED=$(BLOCK)/spares.txt \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(BLOCK)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|MISS|spares)|passed' $(BLOCK)/logs/check_floorplan.log; \
	  [ $$status -eq 0 ]
	for fault in float south unlisted; do \
	  if DESIGN=padauk_rel LAYOUT=$(BLOCK_LAYOUT) STAGE=$(BLOCK_STAGE) SPARES_USED=$(BLOCK)/spares.txt FAULT=$$fault \
	    $(PNR_CMD) scripts/check_floorplan.tcl > $(BLOCK)/logs/check_fault_$$fault.log 2>&1; then \
	    echo "the floorplan check passed a planted $$fault defect"; exit 1; \
	  fi; \
	  echo "planted $$fault defect: $$(grep -m1 '^MISS' $(BLOCK)/logs/check_fault_$$fault.log)"; \
	done
endif

# the last netlists of the flow against the RTL: the routed tile, the placed block
equiv: equiv-tile equiv-block

equiv-tile: $(BUILD)/rel_tile/4_route.odb
	$(call equiv_run,rel_tile,rtl/rel_tile.f,$(BUILD)/rel_tile/4_route.v,$(BUILD)/rel_tile/synth/stages,$(BUILD)/equiv/rel_tile)
	$(call equiv_planted,rel_tile,rtl/rel_tile.f,$(BUILD)/rel_tile/4_route.v,$(BUILD)/rel_tile/synth/stages,$(BUILD)/equiv/rel_tile_planted,,u_table.head[0])
	$(call equiv_planted_open,rel_tile,rtl/rel_tile.f,$(BUILD)/rel_tile/4_route.v,$(BUILD)/rel_tile/synth/stages,$(BUILD)/equiv/rel_tile_open)

equiv-block: $(BUILD)/padauk_rel/5_eco.odb
	$(call equiv_run,padauk_rel,rtl/padauk_rel.f,$(BUILD)/padauk_rel/5_eco.v,$(BUILD)/padauk_rel/synth/stages,$(BUILD)/equiv/padauk_rel,rel_tile)
	$(call equiv_planted,padauk_rel,rtl/padauk_rel.f,$(BUILD)/padauk_rel/5_eco.v,$(BUILD)/padauk_rel/synth/stages,$(BUILD)/equiv/padauk_rel_planted,rel_tile,u_flush.flush_valid)

# sign-off: constraints and taps of the placed levels; function at the RTL
early: tile top
	signoff run signoff/rel_tile.toml --early $(BUILD)/rel_tile/2_place.def --out $(BUILD)/signoff/rel_tile.early
	signoff run signoff/padauk_rel.toml --early $(BUILD)/padauk_rel/2_place.def --out $(BUILD)/signoff/padauk_rel.early

function: fix-bench
	signoff run signoff/rel_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/rel_tile.function
	signoff run signoff/padauk_rel.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/padauk_rel.function

# layout pictures for the documents
pictures: tile-route top-route
	QT_QPA_PLATFORM=offscreen DESIGN=rel_tile STAGE=4_route WIDTH=640 IMAGE=doc/images/rel_tile_routed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/rel_tile/logs/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen DESIGN=rel_tile STAGE=2_place WIDTH=640 IMAGE=doc/images/rel_tile_placed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/rel_tile/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DESIGN=padauk_rel STAGE=2_place WIDTH=300 IMAGE=doc/images/padauk_rel_placed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/padauk_rel/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DESIGN=padauk_rel STAGE=5_eco ROUTES=1 WIDTH=300 IMAGE=doc/images/padauk_rel_routed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/padauk_rel/logs/picture_routed.log 2>&1
	# the spare cells' clusters over the dimmed GDS, the block's with the tiles' own
	python3 flow/spare_picture.py $(BUILD)/rel_tile/final.gds doc/images/rel_tile_spares.png --width 640 \
	  > $(BUILD)/rel_tile/logs/picture_spares.log 2>&1 || (cat $(BUILD)/rel_tile/logs/picture_spares.log; exit 1)
	python3 flow/spare_picture.py $(BUILD)/padauk_rel/final.gds doc/images/padauk_rel_spares.png --width 300 \
	  > $(BUILD)/padauk_rel/logs/picture_spares.log 2>&1 || (cat $(BUILD)/padauk_rel/logs/picture_spares.log; exit 1)

ci:
	bash scripts/ci.sh

# the commands that the build needs, which CI checks for
print-tools:
	@echo $(TOOLS)

# The whole sign-off of all six configurations (both levels at both grades
# on the base layout, and the metal change's block at both grades), then the
# project's own checks on both block layouts. The tile's two runs go beside
# the block's flow and the metal change's layout, which is made on the base
# block. The four block runs go one after another, since two side by side
# took 46 of the machine's 47 GB, beside the own checks that do not read
# them; the IR sums follow, which do. Only SIGNOFF PASS in all six and every
# check passing passes; each run's verdict is kept in its log.
SIGNOFF_CONFIGS := rel_tile rel_tile_1600 padauk_rel padauk_rel_1600 padauk_rel_eco padauk_rel_eco_1600
BLOCK_SIGNOFFS  := padauk_rel padauk_rel_1600 padauk_rel_eco padauk_rel_eco_1600
# the own checks of each block layout; the metal change's equivalence is in eco-check
OWN_CHECKS_padauk_rel     := flat equiv check-floorplan reset-check scan-check vt-check bump-check liberty-check
OWN_CHECKS_padauk_rel_eco := eco-check flat check-floorplan reset-check scan-check vt-check bump-check liberty-check
OWN_CHECKS := $(foreach layout,padauk_rel padauk_rel_eco,$(addprefix $(layout):,$(OWN_CHECKS_$(layout))))
# own_check LAYOUT TARGET: one check, its log named for the metal change's layout where it is that one's
own_check = name=$(2); [ $(1) = padauk_rel ] || name=$(1).$(2); \
  $(MAKE) THREADS=4 BLOCK_LAYOUT=$(1) $(2) > $(BUILD)/signoff/$$name.log 2>&1 && echo "pass  $$name" \
  || { echo "FAIL  $$name (see $(BUILD)/signoff/$$name.log)"; status=1; }
signoff: tile-route views
	mkdir -p $(BUILD)/signoff
	for config in rel_tile rel_tile_1600; do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config.full > $(BUILD)/signoff/$$config.log 2>&1 & \
	done; \
	$(MAKE) top-route eco-synth eco-tb && $(MAKE) eco-layout; status=$$?; wait; exit $$status
	( for config in $(BLOCK_SIGNOFFS); do \
	    signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config.full > $(BUILD)/signoff/$$config.log 2>&1; \
	  done ) & \
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(call own_check,$${check%%:*},$${check#*:}); \
	done; \
	wait; \
	$(call own_check,padauk_rel,ir-sum); \
	$(call own_check,padauk_rel_eco,ir-sum); \
	for config in $(SIGNOFF_CONFIGS); do \
	  grep -E '^(FAIL|ERROR) ' $(BUILD)/signoff/$$config.log | sed "s/^/$$config: /"; \
	  grep -h '^SIGNOFF' $(BUILD)/signoff/$$config.log || echo "SIGNOFF: no verdict from $$config"; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$config.log || status=1; \
	done; \
	exit $$status

# protocol models, outside CI
model:
	sh model/run.sh $(BUILD)/model


clean:
	rm -rf $(BUILD)/rel_tile $(BUILD)/padauk_rel

# simulation runs of the own checks, the metal change's in a folder of its own
SIM := $(BUILD)/sim$(CHECKS_DIR)

# four-state reset check of both levels' RTL (the patched RTL for the metal
# change), and the same run on a copy of the north interface whose out_used
# has no reset, which must fail
reset-check: $(BLOCK_RTL)/padauk_rel.f
	mkdir -p $(SIM)/reset_fault
	(cat $(BLOCK_RTL)/padauk_rel.f; echo tb/cells/ICGx1_ASAP7_75t_L.sv; echo tb/rel_reset_check_tb.sv) > $(SIM)/reset.f
	$(call sim_run,rel_reset_check_tb,$(SIM)/reset.f,$(SIM)/reset) || (tail -3 $(SIM)/reset/run.log; exit 1)
	grep 'RESET CHECK' $(SIM)/reset/run.log
	sed "s/      out_used <= '0;//" $(BLOCK_RTL)/rel_north_if.sv > $(SIM)/reset_fault/rel_north_if.sv
	sed 's|^$(BLOCK_RTL)/rel_north_if.sv|$(abspath $(SIM))/reset_fault/rel_north_if.sv|' $(SIM)/reset.f > $(SIM)/reset_fault.f
	if $(call sim_run,rel_reset_check_tb,$(SIM)/reset_fault.f,$(SIM)/reset_fault); then \
	  echo "the reset check passed a planted defect"; exit 1; fi
	echo "planted defect: $$(grep -m1 'RESET CHECK FAIL' $(SIM)/reset_fault/run.log)"

# Scan shift through every chain of the routed tile and block netlists, with
# the kit's cell models (copied for the LVT and SLVT flavours), and once on
# a tile netlist whose first chain is cut, which must fail. The metal
# change's block is shifted with the base's tile, and its planted cut is at
# the SI of the first spare flop on the change's list (STRICT's).
SCAN_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
scan-check: $(BUILD)/rel_tile/4_route.odb $(BLOCK_MADE)
	mkdir -p $(sort $(BUILD)/sim/cells $(SIM)/cells)
	for model in $(SCAN_MODELS); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(BUILD)/sim/cells/$$(basename $$model .v)_$$vt.v; done; done
	python3 scripts/strip_physical.py $(BUILD)/rel_tile/4_route.v > $(BUILD)/sim/cells/rel_tile_netlist.v
	python3 scripts/strip_physical.py $(BLOCK)/$(BLOCK_STAGE).v > $(SIM)/cells/padauk_rel_netlist.v
	ls $(abspath $(BUILD))/sim/cells/asap7sc7p5t_*.v > $(BUILD)/sim/scan_cells.f
	(cat $(BUILD)/sim/scan_cells.f; echo $(abspath $(BUILD))/sim/cells/rel_tile_netlist.v; echo tb/rel_scan_shift_tb.sv) > $(BUILD)/sim/scan_tile.f
	(cat $(BUILD)/sim/scan_cells.f; echo $(abspath $(BUILD))/sim/cells/rel_tile_netlist.v; echo $(abspath $(SIM))/cells/padauk_rel_netlist.v; echo tb/rel_scan_shift_tb.sv) > $(SIM)/scan_block.f
ifeq ($(BLOCK_LAYOUT),padauk_rel)
	$(call sim_run,rel_scan_shift_tb,$(BUILD)/sim/scan_tile.f,$(BUILD)/sim/scan_tile,-DSCAN_CYCLES=3500) || (tail -4 $(BUILD)/sim/scan_tile/run.log; exit 1)
	grep 'SCAN SHIFT' $(BUILD)/sim/scan_tile/run.log
endif
	$(call sim_run,rel_scan_shift_tb,$(SIM)/scan_block.f,$(SIM)/scan_block,-DSCAN_BLOCK -DSCAN_CYCLES=5000) || (tail -4 $(SIM)/scan_block/run.log; exit 1)
	grep 'SCAN SHIFT' $(SIM)/scan_block/run.log
ifeq ($(BLOCK_LAYOUT),padauk_rel)
	python3 scripts/strip_physical.py --cut-chain $(BUILD)/rel_tile/4_route.v > $(BUILD)/sim/cells/rel_tile_cut.v
	sed 's|rel_tile_netlist.v|rel_tile_cut.v|' $(BUILD)/sim/scan_tile.f > $(BUILD)/sim/scan_fault.f
	if $(call sim_run,rel_scan_shift_tb,$(BUILD)/sim/scan_fault.f,$(BUILD)/sim/scan_fault,-DSCAN_CYCLES=3500); then \
	  echo "the scan check passed a cut chain"; exit 1; fi
else
	flop=$$(awk '$$3 ~ /^SDFH/ { print $$2; exit }' $(BLOCK)/spares.txt); \
	  [ -n "$$flop" ] || { echo "no spare flop in the change's list, $(BLOCK)/spares.txt"; exit 1; }; \
	  python3 scripts/strip_physical.py --cut-chain=$$flop $(BLOCK)/$(BLOCK_STAGE).v > $(SIM)/cells/padauk_rel_cut.v
	sed 's|padauk_rel_netlist.v|padauk_rel_cut.v|' $(SIM)/scan_block.f > $(SIM)/scan_fault.f
	if $(call sim_run,rel_scan_shift_tb,$(SIM)/scan_fault.f,$(SIM)/scan_fault,-DSCAN_BLOCK -DSCAN_CYCLES=5000); then \
	  echo "the scan check passed a chain cut at a spare flop of the change"; exit 1; fi
endif
	echo "planted defect: $$(grep -m1 'does not shift' $(SIM)/scan_fault/run.log)"

# the SLVT share of each level and of the whole block, and once on a tile
# netlist made all SLVT, which must fail
vt-check: $(BUILD)/rel_tile/4_route.odb $(BLOCK_MADE)
	python3 scripts/vt_share.py $(BUILD)/rel_tile/4_route.v $(BLOCK)/$(BLOCK_STAGE).v
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/rel_tile/4_route.v > $(BUILD)/rel_tile/all_slvt.v
	if python3 scripts/vt_share.py $(BUILD)/rel_tile/all_slvt.v $(BLOCK)/$(BLOCK_STAGE).v > $(BUILD)/rel_tile/vt_fault.log; then \
	  echo "the SLVT check passed an all-SLVT tile"; exit 1; fi
	echo "planted defect: $$(grep -m1 MISS $(BUILD)/rel_tile/vt_fault.log)"

# the block's feed points against its bump array (the metal change keeps the
# base's), and once with one VDD bump moved 25 um in x and y, which must fail
bump-check: $(BLOCK)/final.gds
	python3 scripts/check_bumps.py signoff/$(BLOCK_LAYOUT).toml $(BUILD)/padauk_rel/bumps.tcl $(BLOCK)/final.def
	if python3 scripts/check_bumps.py --plant signoff/$(BLOCK_LAYOUT).toml $(BUILD)/padauk_rel/bumps.tcl $(BLOCK)/final.def > $(BLOCK)/bump_fault.log; then \
	  echo "the bump check passed a misplaced bump"; exit 1; fi
	echo "planted defect: $$(grep -m1 MISS $(BLOCK)/bump_fault.log)"

# both levels' worst IR drops added per rail at 1.25 times virus power, at
# each grade (the grade's own sign-off runs), and once on a copy of the block's report with its VSS drop raised to 2.9%,
# which must fail
# The metal change's block is summed from its own configurations' runs
# with the base's tile runs.
IR_TILE  ?= $(BUILD)/signoff/rel_tile.full
IR_BLOCK ?= $(BUILD)/signoff/$(BLOCK_LAYOUT).full
IR_TILE_1500  ?= $(IR_TILE)
IR_BLOCK_1500 ?= $(IR_BLOCK)
IR_TILE_1600  ?= $(BUILD)/signoff/rel_tile_1600.full
IR_BLOCK_1600 ?= $(BUILD)/signoff/$(BLOCK_LAYOUT)_1600.full
IR_GRADES ?= 1500 1600
IR := $(BUILD)/ir$(CHECKS_DIR)
ir-sum:
	$(if $(filter 1500,$(IR_GRADES)),@echo "1.5 GHz grade"; python3 scripts/ir_sum.py $(IR_TILE) $(IR_BLOCK) --config signoff/$(BLOCK_LAYOUT).toml)
	$(if $(filter 1600,$(IR_GRADES)),@echo "1.6 GHz grade"; python3 scripts/ir_sum.py $(IR_TILE_1600) $(IR_BLOCK_1600) --config signoff/$(BLOCK_LAYOUT)_1600.toml)
	mkdir -p $(IR)/planted
	sed -E '/"name": "drop\/VSS"/,/"text"/ s/"text": "[0-9.]+ %/"text": "2.9 %/' $(IR_BLOCK_$(lastword $(IR_GRADES)))/report.json > $(IR)/planted/report.json
	python3 scripts/ir_sum.py $(IR_TILE_$(lastword $(IR_GRADES))) $(IR)/planted --config signoff/$(BLOCK_LAYOUT).toml > $(IR)/planted.log; \
	  status=$$?; echo "planted defect: $$(grep -m1 '^MISS VSS' $(IR)/planted.log)"; \
	  [ $$status -eq 1 ] && grep -q '^MISS VSS' $(IR)/planted.log || { echo "the IR sum did not fail on a block VSS drop of 2.9%"; exit 1; }

# maps of the static drop on both rails of both levels, from the runs'
# voltage files; the images name the runs, which are given on the command line.
# The 1.6 GHz grade's: make ir-maps IR_TILE=$(BUILD)/signoff/rel_tile_1600.full
# IR_BLOCK=$(BUILD)/signoff/padauk_rel_1600.full IR_MAP_SUFFIX=_1600 TILE_RUN=... BLOCK_RUN=...
ir-maps:
	@test -n "$(TILE_RUN)" -a -n "$(BLOCK_RUN)" || { echo "name the sign-off runs: make ir-maps TILE_RUN=... BLOCK_RUN=..."; exit 1; }
	python3 scripts/ir_maps.py $(IR_TILE) doc/images/ir_rel_tile$(IR_MAP_SUFFIX) --run $(TILE_RUN)
	python3 scripts/ir_maps.py $(IR_BLOCK) doc/images/ir_padauk_rel$(IR_MAP_SUFFIX) --run $(BLOCK_RUN) \
	  --bumps signoff/padauk_rel.toml --tiles $(BUILD)/padauk_rel/final.def $(IR_TILE)/report.json
