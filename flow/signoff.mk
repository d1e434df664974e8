# Sign-off of both levels and the project's own checks
#
# make signoff builds both levels to GDS, runs signoff on each level, then
# every check of the project's own. Every step runs even when an earlier one
# failed; the target fails at the end if any step failed or a level is short
# of SIGNOFF PASS.

SIGNOFF_JOBS := $(NUM_CORES)
CHECKS_DIR := $(CURDIR)/build/signoff_checks

# $(call signoff_step,name,command): run one step into its own log and record
# its verdict with the log's last line
define signoff_step
@mkdir -p $(CHECKS_DIR)
@start=$$SECONDS; \
if { $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(1) $$((SECONDS - start)) s: $$(tail -n 1 $(CHECKS_DIR)/$(1).log)" | tee -a $(CHECKS_DIR)/results
endef

# $(call floorplan_check,level,stage,database,libraries): the floorplan and
# scan targets of one level, with the slow corner's cell libraries
FLOORPLAN_LIBS := $(filter-out %250407%,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
floorplan_check = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_ODB=$(3) CHECK_CONFIG=flow/$(1)/config.mk \
  CHECK_SDC=constraints/$(1).func.sdc CHECK_LIBS='$(FLOORPLAN_LIBS) $(4)' \
  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
TOP_CHECK_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TOP_TILE_FINAL_LIB)

# A level counts only with SIGNOFF PASS; OPEN leaves it unsigned
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) && \
  tail -n 1 $(CHECKS_DIR)/signoff_$(1).log | grep -q '^SIGNOFF PASS'

.PHONY: signoff signoff-self-tests signoff-steps signoff-run-tile signoff-run-top signoff-after-runs \
  signoff-flat-timing signoff-port-skew signoff-flat-interfaces signoff-flat-budgets signoff-beside-runs
# The steps after the builds run side by side where their inputs allow
# (make -j 5 below): the top's run reads the tile's verdict, and the flat
# checks, the SLVT share and the IR sum read both runs' layouts, so they wait
# for both; the utilization, the clock-slew check and the simulations read
# only the builds and run beside the sign-off runs. Run 15-10 took 138 min
# with every step in turn.
FLAT_JOBS := $(shell echo $$(( $(SIGNOFF_JOBS) / 2 > 0 ? $(SIGNOFF_JOBS) / 2 : 1 )))

signoff:
	@rm -rf $(CHECKS_DIR) && mkdir -p $(CHECKS_DIR) && : > $(CHECKS_DIR)/results

	# Both levels to GDS
	# The top's makefile reads the tile's views when it is parsed, so each level gets a make of its own.
	$(call signoff_step,tile_build,$(MAKE) tile)
	$(call signoff_step,top_build,$(MAKE) xbar_top-route)

	@$(MAKE) --no-print-directory -j 5 signoff-steps

	@passed=$$(grep -c '^PASS' $(CHECKS_DIR)/results || true); \
	failed=$$(grep '^FAIL' $(CHECKS_DIR)/results | cut -d' ' -f2 | tr '\n' ' '); \
	if [ -z "$$failed" ]; then \
	  echo "MAKE SIGNOFF PASS: all $$passed steps passed"; \
	else \
	  echo "MAKE SIGNOFF FAIL: $$passed steps passed, failed: $$failed(logs in $(CHECKS_DIR))"; \
	  exit 1; \
	fi

signoff-steps: signoff-after-runs signoff-flat-timing signoff-port-skew signoff-flat-interfaces signoff-flat-budgets \
  signoff-beside-runs

# signoff, whole, tile first
signoff-run-tile:
	$(call signoff_step,signoff_xbar_tile,$(call signoff_level,xbar_tile))
signoff-run-top: signoff-run-tile
	$(call signoff_step,signoff_xbar_top,$(call signoff_level,xbar_top))

# Project checks on the signed-off layouts
signoff-after-runs: signoff-run-top
	$(call signoff_step,slvt_share,python3 scripts/slvt_share.py)
	$(call signoff_step,ir_sum,python3 scripts/ir_sum.py)
	$(call signoff_step,bump_currents,python3 scripts/bump_currents.py --table $(CHECKS_DIR)/bump_currents.txt)
signoff-flat-timing: signoff-run-top
	$(call signoff_step,flat_timing,FLAT_THREADS=$(FLAT_JOBS) bash scripts/flat_check.sh flat_timing)
signoff-port-skew: signoff-run-top
	$(call signoff_step,port_skew,FLAT_THREADS=$(FLAT_JOBS) bash scripts/flat_check.sh port_skew)
# Flat timing and register arrivals by interface: a report, which fails only
# when it cannot make its tables
signoff-flat-interfaces: signoff-run-top
	$(call signoff_step,flat_interfaces,FLAT_THREADS=$(FLAT_JOBS) bash scripts/flat_check.sh interfaces)
# Arrivals at the tile's pins against each copy's registers, from which the
# tile's minimum port delays are set: a report like the one above
signoff-flat-budgets: signoff-run-top
	$(call signoff_step,flat_budgets,FLAT_THREADS=$(FLAT_JOBS) bash scripts/flat_check.sh budgets)

# Checks that read the builds only
signoff-beside-runs:
	$(call signoff_step,utilization,UTIL_TILE_START=$(TILE_RESULTS)/2_floorplan.odb UTIL_TILE=$(TILE_FINAL)/6_final.odb \
	  UTIL_TOP=$(TOP_FINAL)/6_final.odb openroad -no_init -exit -threads 2 scripts/utilization.tcl)
	# Floorplan targets on the tile as placed, since its utilization range is that of placement,
	# and on the top as routed, where every target is judged
	$(call signoff_step,floorplan_xbar_tile,$(call floorplan_check,xbar_tile,placed,$(TILE_RESULTS)/3_place.odb))
	$(call signoff_step,floorplan_xbar_top,$(call floorplan_check,xbar_top,routed,$(TOP_FINAL)/6_final.odb,$(TOP_CHECK_LIBS)))
	# Clock-path slew is measured only where an SDC limits it, and no script does that yet
	$(call signoff_step,clock_slew,! grep -n -e '-clock_path' constraints/*.sdc && echo "CLOCK SLEW PASS no SDC limits clock-path slew")
	# Simulations
	$(call signoff_step,four_state_reset,bash scripts/four_state_reset.sh)
	$(call signoff_step,scan_shift_tile,bash scripts/scan_shift.sh xbar_tile)
	$(call signoff_step,scan_shift_top,bash scripts/scan_shift.sh xbar_top)

# Each own check on its bad input; every one must fail there
signoff-self-tests:
	@rm -rf $(CHECKS_DIR)/self_tests && mkdir -p $(CHECKS_DIR)/self_tests
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy_tile.v tests/cases/slvt_heavy_top.v
	! python3 scripts/ir_sum.py tests/cases/ir_sum_over/xbar_tile tests/cases/ir_sum_over/xbar_top
	python3 scripts/bump_currents.py tests/cases/bump_currents_good --pins tests/cases/bump_currents_good/pins.txt
	! python3 scripts/bump_currents.py tests/cases/bump_currents_through --pins tests/cases/bump_currents_through/pins.txt
	! UTIL_TILE_START=tests/cases/utilization_dense_tile.def UTIL_TILE=$(TILE_FINAL)/6_final.odb \
	  UTIL_TOP=$(TOP_FINAL)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/utilization.tcl
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_check.sh flat_timing --self-test
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_check.sh port_skew --self-test
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_check.sh interfaces --self-test
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_check.sh budgets --self-test
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_check.sh arrivals --self-test
	bash scripts/four_state_reset.sh --self-test
	bash scripts/handoff.sh --self-test $(CHECKS_DIR)/self_tests/handoff
	TURNED_INPUT=$(TOP_FINAL)/6_final.odb TURNED_OUTPUT=$(CHECKS_DIR)/self_tests/floorplan_turned_ram.odb \
	  openroad -no_init -exit -threads 1 tests/cases/floorplan_turned_ram.tcl
	! $(call floorplan_check,xbar_top,routed,$(CHECKS_DIR)/self_tests/floorplan_turned_ram.odb,$(TOP_CHECK_LIBS)) \
	  > $(CHECKS_DIR)/self_tests/floorplan_turned_ram.out
	grep '^FAIL ram_orientation: 1 SRAMs' $(CHECKS_DIR)/self_tests/floorplan_turned_ram.out
