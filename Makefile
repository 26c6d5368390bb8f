# Lyndon-IRE build

BUILD ?= build
export BUILD

.PHONY: all test bench model unit signoff early clean

all: place

include tools/tools.mk
include flow/flow.mk

# Run the checks that CI runs
test: unit

# Run the protocol models (outside CI)
model:
	bash model/murphi/run.sh

# Run the unit tests
unit:
	bash tests/lane/run.sh
	python3 -m pytest -q model

# Run the testbench on the RTL
bench:
	bash tb/run.sh

clean:
	rm -rf $(BUILD)/*
