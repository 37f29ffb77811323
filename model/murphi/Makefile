# Murphi models of the bank pipeline and the lane arbitration

BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 2

.PHONY: model clean

model:
	BUILD=$(BUILD) THREADS=$(THREADS) ./run_models.sh

clean:
	rm -rf $(BUILD)
