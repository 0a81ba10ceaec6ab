# basslet_deint implementation flow
#
# Each stage reruns when the content of its inputs changes. Its stamp under
# build/stamps lists the inputs' hashes and is rewritten only when one differs.

DESIGN := basslet_deint
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
OPENROAD_RUN = $(OPENROAD) -no_init -exit

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# Stamps are kept, so that a stage reruns only when an input changes
.SECONDARY:
.PHONY: all setup synth floorplan pdn place grt scan cts route eco eco2 antenna final views views-check views-check-fault netlist-checks-fault picture final-picture check_floorplan check_floorplan_fault early ci-flow test signoff own-checks timing-sim cases clean FORCE

all: grt picture

# Stamp of the prerequisites other than FORCE, with the tool versions
define stamp
	@mkdir -p $(@D)
	@{ $(YOSYS) -V; $(OPENROAD) -version; sha256sum $(filter-out FORCE,$^); } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Every stage from the floorplan on times with the run-time kit's Liberty
COMMON := flow/settings.tcl flow/common.tcl build/stamps/setup

# Run-time kit
build/stamps/setup: flow/setup.tcl flow/settings.tcl \
    $(wildcard $(PDK_LIBS)/sg13g2_stdcell/lef/*.lef $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib $(PDK_LIBS)/sg13g2_stdcell/gds/*.gds) \
    $(wildcard $(PDK_LIBS)/sg13g2_sram/lef/*.lef $(PDK_LIBS)/sg13g2_sram/lib/*.lib $(PDK_LIBS)/sg13g2_sram/gds/*.gds) FORCE
	$(stamp)
build/kit/macros.txt: build/stamps/setup
	tclsh flow/setup.tcl
setup: build/kit/macros.txt

# Synthesis
build/stamps/synth: $(RTL_FILES) flow/synth.tcl flow/settings.tcl build/stamps/setup FORCE
	$(stamp)
build/synth/$(DESIGN).v: build/stamps/synth | build/kit/macros.txt
	@mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l build/synth/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" build/synth/cells.rpt
synth: build/synth/$(DESIGN).v

# Reset crossings of the synthesized netlist
.PHONY: reset-paths reset-paths-fault
reset-paths: build/synth/$(DESIGN).v
	python3 scripts/reset_paths build/synth/$(DESIGN).v

# The reset check must fail on a copy of the RTL whose ring node takes a request on an
# asynchronous copy of the core reset. flow/synth.tcl writes build/synth under its working
# folder, so it runs in the fault folder with links to the flow and the run-time kit.
RESET_FAULT := build/faults/reset_paths
reset-paths-fault: tests/faults/async_take.sed | build/kit/macros.txt
	rm -rf $(RESET_FAULT)
	mkdir -p $(RESET_FAULT)/rtl $(RESET_FAULT)/build/synth
	cp $(RTL_FILES) $(RESET_FAULT)/rtl
	sed -f tests/faults/async_take.sed rtl/basslet_ring_node.sv > $(RESET_FAULT)/rtl/basslet_ring_node.sv
	grep -q "core_running && core_in_reset_n;" $(RESET_FAULT)/rtl/basslet_ring_node.sv
	ln -s $(abspath flow) $(RESET_FAULT)/flow
	ln -s $(abspath build/kit) $(RESET_FAULT)/build/kit
	cd $(RESET_FAULT) && RTL_FILES="$(addprefix rtl/,$(notdir $(RTL_FILES)))" $(YOSYS) -q -l build/synth/synth.log -c flow/synth.tcl
	@if python3 scripts/reset_paths $(RESET_FAULT)/build/synth/$(DESIGN).v > $(RESET_FAULT)/check.log 2>&1; then \
	  cat $(RESET_FAULT)/check.log; echo "scripts/reset_paths passed the async_take fault"; exit 1; \
	fi
	@grep "^FAIL" $(RESET_FAULT)/check.log
	@grep -Eq "^FAIL rst_n into ring_clk flop [^ ]*req_reg pin D: rst_n > u_ring_node\.[^ ]+_reg \(" $(RESET_FAULT)/check.log || \
	  { echo "async_take did not fail on the ring node's req"; exit 1; }
	@tail -n 1 $(RESET_FAULT)/check.log
	@echo "scripts/reset_paths rejects async_take as it should"

# Floorplan, with the scan flops
build/stamps/floorplan: build/synth/$(DESIGN).v flow/floorplan.tcl $(COMMON) build/stamps/setup FORCE
	$(stamp)
build/floorplan/$(DESIGN).odb: build/stamps/floorplan
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/floorplan/floorplan.log flow/floorplan.tcl > /dev/null
	@cat build/floorplan/floorplan.rpt
floorplan: build/floorplan/$(DESIGN).odb

# Power grid
build/stamps/pdn: build/floorplan/$(DESIGN).odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)
build/pdn/$(DESIGN).odb: build/stamps/pdn
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/pdn/pdn.log flow/pdn.tcl > /dev/null
pdn: build/pdn/$(DESIGN).odb

# Placement, then the constraints of both modes checked on it
build/stamps/place: build/pdn/$(DESIGN).odb flow/place.tcl flow/lanes.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)
build/place/$(DESIGN).odb: build/stamps/place
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/place/place.log flow/place.tcl > /dev/null

build/stamps/timing_%: build/place/$(DESIGN).odb flow/timing.tcl constraints/%.sdc $(COMMON) FORCE
	$(stamp)
build/place/timing_%.rpt: build/stamps/timing_%
	STAGE=place MODE=$* $(OPENROAD_RUN) -log build/place/timing_$*.log flow/timing.tcl > /dev/null
	@grep -E "^$* (slow|fast)" build/place/timing_$*.log

# Demapper lanes by band, and each cell's unit for the picture; fails if a lane
# leaves the north band or a write register leaves channel C
build/place/lanes.rpt: build/place/$(DESIGN).odb flow/lanes_report.tcl flow/lanes.tcl $(COMMON)
	STAGE=place $(OPENROAD_RUN) -log build/place/lanes.log flow/lanes_report.tcl > /dev/null
	@cat build/place/lanes.rpt

place: build/place/timing_func.rpt build/place/timing_shift.rpt build/place/lanes.rpt

# Global route
build/stamps/grt: build/place/$(DESIGN).odb flow/grt.tcl $(COMMON) flow/backend.tcl FORCE
	$(stamp)
build/grt/$(DESIGN).odb: build/stamps/grt
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/grt/grt.log flow/grt.tcl > /dev/null
	@grep -A10 "Final congestion report" build/grt/grt.log | grep -E "^(Layer|Total)"
	@tail -n 1 build/grt/trunk_layers.rpt
	@grep -E "^func (slow|fast) setup" build/grt/grt.log
grt: build/grt/$(DESIGN).odb

# Layout picture of the placed design
build/place/$(DESIGN).png: build/place/$(DESIGN).odb flow/picture.py
	$(KLAYOUT) -zz -rd layout_file=build/place/$(DESIGN).def -rd image_file=$@ -rd image_width=600 -r flow/picture.py
build/place/units.png: build/place/lanes.rpt flow/picture.py
	$(KLAYOUT) -zz -rd layout_file=build/place/$(DESIGN).def -rd units_file=build/place/units.txt -rd image_file=$@ -rd image_width=600 -r flow/picture.py
picture: build/place/$(DESIGN).png build/place/units.png

# Floorplan targets on the placed design
check_floorplan: build/place/$(DESIGN).odb
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on copies of the placed design with one macro flipped
# and one pass-through pin moved over the spine
FAULTS := flip_macro:macro_orientation move_pin:pins_pass-through-out
check_floorplan_fault: build/place/$(DESIGN).odb
	@mkdir -p build/faults
	@for fault in $(FAULTS); do \
	  case=$${fault%%:*}; check=$${fault#*:}; \
	  $(OPENROAD_RUN) tests/faults/$$case.tcl > build/faults/$$case.log 2>&1 || { cat build/faults/$$case.log; exit 1; }; \
	  if CHECK_DB=build/faults/$$case.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > build/faults/$$case.check.log 2>&1; then \
	    cat build/faults/$$case.check.log; echo "check_floorplan passed the $$case fault"; exit 1; \
	  fi; \
	  grep "^FAIL" build/faults/$$case.check.log; \
	  grep -q "^FAIL $${check//_/ }:" build/faults/$$case.check.log || { echo "$$case did not fail $$check"; exit 1; }; \
	  echo "check_floorplan rejects $$case as it should"; \
	done

# Back end: scan chains, clock tree, routing, ECO round and final views
BACKEND := $(COMMON) flow/backend.tcl

build/stamps/scan: build/place/$(DESIGN).odb flow/scan.tcl $(BACKEND) FORCE
	$(stamp)
build/scan/$(DESIGN).odb: build/stamps/scan
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/scan/scan.log flow/scan.tcl > /dev/null
	@cat build/scan/chains.rpt
scan: build/scan/$(DESIGN).odb

build/stamps/cts: build/scan/$(DESIGN).odb flow/cts.tcl flow/clock_gates.tcl constraints/func.sdc $(BACKEND) FORCE
	$(stamp)
build/cts/$(DESIGN).odb: build/stamps/cts
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/cts/cts.log flow/cts.tcl > /dev/null
	@cat build/cts/clock_lead.rpt
cts: build/cts/$(DESIGN).odb

build/stamps/route: build/cts/$(DESIGN).odb flow/route.tcl $(BACKEND) FORCE
	$(stamp)
build/route/$(DESIGN).odb: build/stamps/route
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/route/route.log flow/route.tcl > /dev/null
route: build/route/$(DESIGN).odb

build/stamps/eco: build/route/$(DESIGN).odb flow/eco.tcl $(BACKEND) FORCE
	$(stamp)
build/eco/$(DESIGN).odb: build/stamps/eco
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/eco/eco.log flow/eco.tcl > /dev/null
eco: build/eco/$(DESIGN).odb

# A second ECO round, from the first round's database and parasitics
build/stamps/eco2: build/eco/$(DESIGN).odb flow/eco.tcl $(BACKEND) FORCE
	$(stamp)
build/eco2/$(DESIGN).odb: build/stamps/eco2
	@mkdir -p $(@D)
	ECO_FROM=eco ECO_OUT=eco2 $(OPENROAD_RUN) -log build/eco2/eco.log flow/eco.tcl > /dev/null
eco2: build/eco2/$(DESIGN).odb

# Antenna repair on the second round's database
build/stamps/antenna: build/eco2/$(DESIGN).odb flow/antenna.tcl $(BACKEND) FORCE
	$(stamp)
build/antenna/$(DESIGN).odb: build/stamps/antenna
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log build/antenna/antenna.log flow/antenna.tcl > /dev/null
	@grep "^antenna nets over" build/antenna/antenna.log
antenna: build/antenna/$(DESIGN).odb

build/stamps/final: build/antenna/$(DESIGN).odb flow/final.tcl $(BACKEND) FORCE
	$(stamp)
build/final/$(DESIGN).odb: build/stamps/final
	@mkdir -p $(@D)
	FINAL_FROM=antenna $(OPENROAD_RUN) -log build/final/final.log flow/final.tcl > /dev/null
final: build/final/$(DESIGN).odb

# Layout picture of the routed block, cells coloured by unit (runs/final.png)
build/final/$(DESIGN).png: build/final/$(DESIGN).odb build/place/lanes.rpt flow/picture.py
	$(KLAYOUT) -zz -rd layout_file=build/final/$(DESIGN).def -rd units_file=build/place/units.txt -rd image_file=$@ -rd image_width=600 -r flow/picture.py
final-picture: build/final/$(DESIGN).png

# Hand-off views from the final database, under build/views
VIEW_CORNERS := slow fast typ
VIEW_MODES := func shift
VIEWS := build/views/$(DESIGN).lef $(VIEW_CORNERS:%=build/views/$(DESIGN)_%.lib) $(VIEW_MODES:%=build/views/$(DESIGN).%.sdc)

build/stamps/views: build/final/$(DESIGN).odb flow/views.tcl flow/order_liberty.py doc/interface.rst \
    constraints/func.sdc constraints/shift.sdc $(BACKEND) FORCE
	$(stamp)
build/views/$(DESIGN).lef: build/stamps/views
	@mkdir -p $(@D)/work
	$(OPENROAD_RUN) -log build/views/work/views.log flow/views.tcl > /dev/null
build/views/$(DESIGN)_%.lib: build/stamps/views
	@mkdir -p $(@D)/work
	VIEW_CORNER=$* $(OPENROAD_RUN) -log build/views/work/model_$*.log flow/views.tcl > /dev/null
build/views/$(DESIGN).%.sdc: build/stamps/views
	@mkdir -p $(@D)/work
	VIEW_MODE=$* $(OPENROAD_RUN) -log build/views/work/sdc_$*.log flow/views.tcl > /dev/null
views: $(VIEWS)

# Each view read back by the tool that uses it
views-check: $(VIEWS)
	python3 scripts/check_views

# The read-back must fail on a truncated Liberty file, on a GDS with one
# shape on TopMetal2 and on views whose func SDC clocks clk at 8 ns
VIEW_FAULTS := "truncated|--only liberty --liberty build/faults/truncated.lib|liberty build/faults/truncated.lib: sta exit" \
  "topmetal2|--only gds --gds build/faults/topmetal2.gds|gds build/faults/topmetal2.gds: 1 shapes on TopMetal2" \
  "fast_clock|--only timing --views build/faults/fast_clock|timing func slow: worst setup slack -"
views-check-fault: $(VIEWS)
	@mkdir -p build/faults/fast_clock
	head -c 100000 build/views/$(DESIGN)_slow.lib > build/faults/truncated.lib
	for file in $(DESIGN).v $(DESIGN).shift.sdc $(VIEW_CORNERS:%=$(DESIGN).%.spef); do ln -sf $(abspath build/views)/$$file build/faults/fast_clock/$$file; done
	sed 's/^create_clock -name clk -period 10.0000 /create_clock -name clk -period 8.0000 /' build/views/$(DESIGN).func.sdc > build/faults/fast_clock/$(DESIGN).func.sdc
	grep -q "^create_clock -name clk -period 8.0000 " build/faults/fast_clock/$(DESIGN).func.sdc
	$(KLAYOUT) -zz -rd source=build/views/$(DESIGN).gds -rd target=build/faults/topmetal2.gds -r tests/faults/topmetal2_shape.py
	@for fault in $(VIEW_FAULTS); do \
	  case=$${fault%%|*}; rest=$${fault#*|}; options=$${rest%%|*}; expected=$${rest#*|}; \
	  if python3 scripts/check_views $$options > build/faults/$$case.check.log 2>&1; then \
	    cat build/faults/$$case.check.log; echo "check_views passed the $$case fault"; exit 1; \
	  fi; \
	  grep "^FAIL" build/faults/$$case.check.log; \
	  grep -qF "FAIL $$expected" build/faults/$$case.check.log || { echo "$$case did not fail on: $$expected"; exit 1; }; \
	  echo "check_views rejects $$case as it should"; \
	done

# Early sign-off of the placed design: constraints in every mode and corner
early: build/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early build/place/$(DESIGN).odb --out build/signoff_early

# What CI runs of the flow
ci-flow: place early check_floorplan check_floorplan_fault

# Full sign-off of the final views, then the project's own checks of what the
# signoff command does not measure. Every check runs; the target fails if any
# of them fails. Not run by CI.
signoff: final
	@rc=0; \
	signoff run signoff/$(DESIGN).toml --record || rc=1; \
	$(MAKE) --no-print-directory own-checks || rc=1; \
	exit $$rc

OWN_CHECKS := \
  "power feed points|python3 scripts/power_sources.py --check" \
  "floorplan targets on the final layout|CHECK_DB=build/final/$(DESIGN).odb $(OPENROAD_RUN) scripts/check_floorplan.tcl" \
  "scan shift through every chain|python3 scripts/scan_shift build/final/$(DESIGN).v --chains build/scan/chains.json" \
  "four-state run of the final netlist|python3 scripts/four_state build/final/$(DESIGN).v --cells liberty" \
  "reset crossings of the synthesized netlist|python3 scripts/reset_paths build/synth/$(DESIGN).v" \
  "tone-order latency|python3 scripts/latency" \
  "tone-order latency on the final netlist|python3 scripts/latency --netlist build/final/$(DESIGN).v" \
  "throughput on the final netlist|python3 scripts/netlist_throughput build/final/$(DESIGN).v" \
  "TopMetal2 and SRAM clock lead|python3 scripts/check_layout" \
  "grid electromigration|python3 scripts/em_check build/signoff/$(DESIGN)/ir" \
  "clock skew per clock at slow and fast (figures)|python3 scripts/clock_skew"

own-checks:
	@mkdir -p build/own; failed=0; \
	for item in $(OWN_CHECKS); do \
	  name=$${item%%|*}; command=$${item#*|}; log=build/own/$$(echo "$$name" | tr ' ' '_').log; \
	  if bash -c "$$command" > $$log 2>&1; then echo "PASS  $$name"; \
	  else echo "FAIL  $$name (see $$log)"; tail -n 5 $$log; failed=1; fi; \
	done; exit $$failed

# The netlist's latency and throughput checks must fail on a copy of the final netlist with the
# reader's E5 valid flag one flop late, on one whose reader_copy net is renamed (a probe that
# can't be found) and on a symbol bound of 1,900 cycles. Not run by CI (about 30 minutes).
NETLIST_FAULTS := "late_reader|latency --netlist build/faults/late_reader.v|^FAIL gaps: [0-9]+ positions, latency 7 cycles" \
  "lost_probe|latency --netlist build/faults/lost_probe.v|^FAIL probe e0_copy: " \
  "bound_1900|netlist_throughput build/final/$(DESIGN).v --max 1900|^FAIL workload: symbol_cycles [0-9]+, at most 1900"

netlist-checks-fault: build/final/$(DESIGN).v tests/own/late_reader.sed
	@mkdir -p build/faults
	sed -f tests/own/late_reader.sed build/final/$(DESIGN).v > build/faults/late_reader.v
	sed 's/\<reader_copy\>/copy_held/g' build/final/$(DESIGN).v > build/faults/lost_probe.v
	@for fault in $(NETLIST_FAULTS); do \
	  case=$${fault%%|*}; rest=$${fault#*|}; command=$${rest%%|*}; expected=$${rest#*|}; \
	  if python3 scripts/$$command > build/faults/$$case.log 2>&1; then \
	    cat build/faults/$$case.log; echo "scripts/$${command%% *} passed the $$case fault"; exit 1; \
	  fi; \
	  grep "^FAIL" build/faults/$$case.log | head -n 5; \
	  grep -Eq "$$expected" build/faults/$$case.log || { echo "$$case did not fail on: $$expected"; exit 1; }; \
	  echo "scripts/$${command%% *} rejects $$case as it should"; \
	done

# Timing simulation of the final netlist with the routed design's delays, not run by CI (hours).
# The workload runs at slow with every input at the end of its budget and at fast with every
# input at its start. Two copies with one pass-through flop made late must fail: its data 1 ns
# past the next flop's clock edge (a wrong word at the port), and in the middle of that flop's
# setup window (a timing-check violation). The script takes the extra delay from the path's slack.
TIMING_SIM_FLOP := u_passthru.first_data[0]_reg
TIMING_SIM_RUNS := "--corner slow --inputs late" "--corner fast --inputs early" \
  "--corner slow --inputs late --late $(TIMING_SIM_FLOP)=past" "--corner slow --inputs late --late $(TIMING_SIM_FLOP)=setup --stop-at-violation"

timing-sim:
	@mkdir -p build/timing_sim; set -f; index=0; \
	for arguments in $(TIMING_SIM_RUNS); do \
	  index=$$((index + 1)); python3 scripts/timing_sim $$arguments > build/timing_sim/run_$$index.txt 2>&1 & \
	done; wait; set +f; cat build/timing_sim/run_[1-4].txt; rc=0; \
	grep -q "^PASS" build/timing_sim/run_1.txt || rc=1; \
	grep -q "^PASS" build/timing_sim/run_2.txt || rc=1; \
	grep -q "^FAIL.*first mismatch: cycle" build/timing_sim/run_3.txt || { echo "no mismatch with the flop late past the edge"; rc=1; }; \
	grep -q "^FAIL.* [1-9][0-9]* timing-check violations" build/timing_sim/run_4.txt || { echo "no violation with the flop late into setup"; rc=1; }; \
	exit $$rc

# Sources, bench and mutants, the test command of the README
test:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_test

# Bench cases from the reference model
cases:
	python3 model/generate.py

clean:
	rm -rf build/stamps build/kit build/synth build/floorplan build/pdn build/place build/grt build/faults
