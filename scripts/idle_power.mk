# Idle power ratio of tme

# DB names the database on the command line or in the environment. A DB default set by another make file is
# ignored, because the placed database is this check's own default.
IDLE_POWER_DB ?= $(if $(filter command line environment environment override,$(origin DB)),$(DB),build/tme/place.odb)
IDLE_POWER_LIMIT ?= 15
IDLE_POWER_WORK ?= build/idle_power
IDLE_POWER_PERIOD_PS ?= 1300

.PHONY: idle_power idle_power_bad

# Standard-cell power of the idle window against the workload window
idle_power:
	@IDLE_POWER_WORK=$(IDLE_POWER_WORK) IDLE_POWER_PERIOD_PS=$(IDLE_POWER_PERIOD_PS) bash scripts/idle_power/run_idle_power.sh $(IDLE_POWER_DB) $(IDLE_POWER_LIMIT)

# Show that the check fails on an idle activity taken from the workload window and on one that lacks some cells
idle_power_bad:
	@mkdir -p $(IDLE_POWER_WORK)
	@if [ ! -s $(IDLE_POWER_WORK)/workload.saif ] || [ ! -s $(IDLE_POWER_WORK)/activity_database.txt ]; then \
	  echo "idle_power_bad: no activity yet, running idle_power first"; \
	  IDLE_POWER_WORK=$(IDLE_POWER_WORK) bash scripts/idle_power/run_idle_power.sh $(IDLE_POWER_DB) $(IDLE_POWER_LIMIT) \
	    > $(IDLE_POWER_WORK)/good.log 2>&1 || true; \
	fi
	@[ -s $(IDLE_POWER_WORK)/idle.saif ] && [ -s $(IDLE_POWER_WORK)/workload.saif ] \
	  || (echo "idle_power_bad: FAILED, idle_power left no activity"; exit 1)
	@bash tests/cases/idle_power_bad_activity.sh $(IDLE_POWER_WORK) $(IDLE_POWER_WORK)/bad
	@echo "idle_power_bad: judging the workload activity as the idle window, which must fail"
	@if bash scripts/idle_power/power_ratio.sh $(IDLE_POWER_WORK)/bad/swapped_idle.saif $(IDLE_POWER_WORK)/workload.saif \
	  $$(cat $(IDLE_POWER_WORK)/activity_database.txt) $(IDLE_POWER_LIMIT) $(IDLE_POWER_WORK)/bad/swapped \
	  > $(IDLE_POWER_WORK)/bad/swapped.log 2>&1; then \
	  echo "idle_power_bad: FAILED, the check passed the swapped windows"; exit 1; fi
	@grep "^IDLE POWER FAIL" $(IDLE_POWER_WORK)/bad/swapped.log
	@grep -q "^IDLE POWER FAIL: ratio 100.00% is above the limit" $(IDLE_POWER_WORK)/bad/swapped.log \
	  || (echo "idle_power_bad: FAILED, the swapped windows failed for another reason"; exit 1)
	@echo "idle_power_bad: judging an idle activity that lacks one cell in twenty, which must fail"
	@if bash scripts/idle_power/power_ratio.sh $(IDLE_POWER_WORK)/bad/thinned_idle.saif $(IDLE_POWER_WORK)/workload.saif \
	  $$(cat $(IDLE_POWER_WORK)/activity_database.txt) $(IDLE_POWER_LIMIT) $(IDLE_POWER_WORK)/bad/thinned \
	  > $(IDLE_POWER_WORK)/bad/thinned.log 2>&1; then \
	  echo "idle_power_bad: FAILED, the check passed a thinned activity"; exit 1; fi
	@grep "^IDLE POWER FAIL" $(IDLE_POWER_WORK)/bad/thinned.log
	@grep -q "^IDLE POWER FAIL: idle: only .* of the pins have activity" $(IDLE_POWER_WORK)/bad/thinned.log \
	  || (echo "idle_power_bad: FAILED, the thinned activity failed for another reason"; exit 1)
	@echo "idle_power_bad: passed, the check failed on both bad activities for the expected reason"
