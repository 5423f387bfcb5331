# REFERENCE MODEL
LANES ?= 4
MODEL_RUNS := workload core_reset cfg_reset early_reset backpressure bringup \
	delay_change code_change saturation alignment same_chip registers

.PHONY: vectors model-test model-long

vectors:
	python3 model/gen_cases.py --lanes $(LANES) --out tests/cases
	for run in $(MODEL_RUNS); do \
		python3 model/moab_model.py --lanes $(LANES) tests/cases/$$run/stimulus.mem \
			--expect tests/cases/$$run/expect.mem || exit 1; \
	done

model-test:
	python3 model/test_model.py

model-long:
	mkdir -p build/model
	python3 model/orthogonality.py --out build/model/orthogonality.txt
