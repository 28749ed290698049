MODEL_SOURCES := model/cde_model_pkg.sv tests/model/cde_model_test.sv
MODEL_BUILD := build/model

.PHONY: model model-poppy model-verilator

model: model-poppy model-verilator

model-poppy: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)/poppy
	poppy sim $(MODEL_SOURCES) --top cde_model_test --threads 4 --build-threads 4 --cache $(MODEL_BUILD)/poppy

model-verilator: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)/verilator
	verilator --binary --timing -j 4 --top-module cde_model_test -Mdir $(MODEL_BUILD)/verilator -o cde_model_test $(MODEL_SOURCES)
	$(MODEL_BUILD)/verilator/cde_model_test
