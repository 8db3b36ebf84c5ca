BUILD ?= $(abspath $(CURDIR)/../build/protocol)
CHECK := ./check.sh

.PHONY: all models mutants clean

all: models mutants

models:
	$(CHECK) bank_ownership 0 $(BUILD)
	$(CHECK) register_bus 0 $(BUILD)

mutants:
	$(CHECK) bank_ownership 1 $(BUILD) "flip to an incomplete or stale bank"
	$(CHECK) bank_ownership 2 $(BUILD) "flip to an incomplete or stale bank"
	$(CHECK) bank_ownership 3 $(BUILD) "no pole conducts past a zero unless disturbed"
	$(CHECK) bank_ownership 4 $(BUILD) "active bank never owned by the loader"
	$(CHECK) register_bus 1 $(BUILD) "no stale bulk data"
	$(CHECK) register_bus 2 $(BUILD) "write executed twice or out of order"
	$(CHECK) register_bus 3 $(BUILD) "write executed twice or out of order"

clean:
	rm -rf $(BUILD)
