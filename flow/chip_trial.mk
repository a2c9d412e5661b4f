CHIP_TRIAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHIP_TRIAL_WORK = $(CHIP_TRIAL_ROOT)/build/chip_trial
CHIP_TRIAL_LEF = $(CHIP_TRIAL_ROOT)/build/handoff/vsi_top/vsi_top.lef
CHIP_TRIAL_OPENROAD = openroad -threads 8 -no_init -no_splash -exit $(CHIP_TRIAL_ROOT)/scripts/chip_trial.tcl
CHIP_TRIAL_PLANT_NET = track_375
CHIP_TRIAL_PLANT_X = 3900

.PHONY: chip-trial

# The trial over the hand-off LEF must pass. The same trial over a copy with the track of
# $(CHIP_TRIAL_PLANT_NET) closed in the middle of the block must fail and name that net.
chip-trial:
	@rm -rf $(CHIP_TRIAL_WORK)
	@mkdir -p $(CHIP_TRIAL_WORK)/planted
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen CHIP_TRIAL_LEF=$(CHIP_TRIAL_LEF) CHIP_TRIAL_DIR=$(CHIP_TRIAL_WORK) \
	  $(CHIP_TRIAL_OPENROAD) > $(CHIP_TRIAL_WORK)/chip_trial.log 2>&1; \
	status=$$?; \
	grep '^chip-trial:' $(CHIP_TRIAL_WORK)/chip_trial.log || tail -20 $(CHIP_TRIAL_WORK)/chip_trial.log; \
	if [ $$status -ne 0 ] || ! grep -q '^chip-trial: PASS' $(CHIP_TRIAL_WORK)/chip_trial.log; then \
	  echo "chip-trial: the trial over the hand-off LEF did not pass"; exit 1; \
	fi; \
	python3 $(CHIP_TRIAL_ROOT)/scripts/chip_trial_plant.py $(CHIP_TRIAL_LEF) $(CHIP_TRIAL_WORK)/planted/vsi_top.lef \
	  $(CHIP_TRIAL_WORK)/chip_trial_tracks.txt $(CHIP_TRIAL_PLANT_NET) $(CHIP_TRIAL_PLANT_X) || exit 1; \
	if QT_QPA_PLATFORM=offscreen CHIP_TRIAL_LEF=$(CHIP_TRIAL_WORK)/planted/vsi_top.lef \
	  CHIP_TRIAL_DIR=$(CHIP_TRIAL_WORK)/planted $(CHIP_TRIAL_OPENROAD) > $(CHIP_TRIAL_WORK)/planted/chip_trial.log 2>&1; then \
	  echo "chip-trial planted fault: the trial passed with the track of $(CHIP_TRIAL_PLANT_NET) closed, FAIL"; exit 1; \
	fi; \
	grep '^chip-trial:\|^failed:' $(CHIP_TRIAL_WORK)/planted/chip_trial.log | sed 's/^/planted /' \
	  || tail -20 $(CHIP_TRIAL_WORK)/planted/chip_trial.log; \
	if ! grep -Eq '^chip-trial: FAIL .*nets: (.* )?$(CHIP_TRIAL_PLANT_NET)( |\)|$$)' $(CHIP_TRIAL_WORK)/planted/chip_trial.log; then \
	  echo "chip-trial planted fault: the trial did not name $(CHIP_TRIAL_PLANT_NET), FAIL"; exit 1; \
	fi; \
	echo "chip-trial planted fault: $(CHIP_TRIAL_PLANT_NET) named, as expected"; \
	echo "chip-trial: both runs in $$(( $$(date +%s) - start )) s"
