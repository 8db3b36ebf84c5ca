ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/model

# make -C runs here, so a relative BUILD is taken from the repository root.
override BUILD := $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD)))
SOURCE ?= $(ROOT)/model
TESTS := $(ROOT)/tests/model

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
CPPFLAGS += -I$(SOURCE)

LIBRARY_SOURCES := $(wildcard $(SOURCE)/*.cpp)
LIBRARY_SOURCES := $(filter-out $(SOURCE)/runner.cpp,$(LIBRARY_SOURCES))
LIBRARY_OBJECTS := $(patsubst $(SOURCE)/%.cpp,$(BUILD)/obj/%.o,$(LIBRARY_SOURCES))
HEADERS := $(wildcard $(SOURCE)/*.h) $(wildcard $(TESTS)/*.h)
# A listed test whose source is missing, or a test file left off the list, fails the test target.
TEST_NAMES := arith clearing engine input interrupt io live_end machine network tail
TEST_SOURCES := $(TEST_NAMES:%=$(TESTS)/test_%.cpp)
MISSING_TESTS := $(filter-out $(wildcard $(TEST_SOURCES)),$(TEST_SOURCES))
UNLISTED_TESTS := $(filter-out $(TEST_SOURCES),$(wildcard $(TESTS)/test_*.cpp))
TEST_BINARIES := $(patsubst $(TESTS)/%.cpp,$(BUILD)/%,$(filter-out $(MISSING_TESTS),$(TEST_SOURCES)))

.PHONY: all test clean mutants slg

all: $(BUILD)/libmrts_model.a $(BUILD)/mrts_model $(TEST_BINARIES)

$(BUILD)/obj/%.o: $(SOURCE)/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libmrts_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

# The library asked for by its path from the repository root
RELATIVE_BUILD := $(patsubst $(ROOT)/%,%,$(BUILD))
ifneq ($(RELATIVE_BUILD),$(BUILD))
$(RELATIVE_BUILD)/libmrts_model.a: $(BUILD)/libmrts_model.a
	@:
endif

$(BUILD)/mrts_model: $(SOURCE)/runner.cpp $(BUILD)/libmrts_model.a $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(BUILD)/libmrts_model.a -o $@

$(BUILD)/test_%: $(TESTS)/test_%.cpp $(BUILD)/libmrts_model.a $(HEADERS)
	$(CXX) $(CPPFLAGS) -I$(TESTS) $(CXXFLAGS) $< $(BUILD)/libmrts_model.a -o $@

# The machine test reads a case compiled by the case compiler, with the
# addresses of the machine's states beside it.
MACHINE_CASE := $(BUILD)/machine_case
$(MACHINE_CASE)/machines.txt: $(ROOT)/tests/cases/model/dut_machine.yaml $(TESTS)/machine_case.py $(wildcard $(ROOT)/tools/casecomp/*.py)
	cd $(ROOT) && python3 tests/model/machine_case.py tests/cases/model/dut_machine.yaml $(MACHINE_CASE)
$(BUILD)/test_machine: CPPFLAGS += -DMACHINE_CASE='"$(MACHINE_CASE)"'
$(BUILD)/test_machine: $(MACHINE_CASE)/machines.txt

# Every runner prints its own summary and fails on any failed check.
test: $(TEST_BINARIES)
	@status=0; for t in $(TEST_BINARIES); do echo "== $$(basename $$t)"; $$t || status=1; done; \
	for t in $(MISSING_TESTS); do echo "FAIL $$t is listed but missing"; status=1; done; \
	for t in $(UNLISTED_TESTS); do echo "FAIL $$t is not in TEST_NAMES"; status=1; done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Plants each rounding and saturation fault in a copy and expects the tests to fail.
mutants:
	python3 $(TESTS)/mutants.py

# Review finding R6 end to end: the case compiler's coupled line, run by the model.
$(BUILD)/check_slg: $(TESTS)/check_slg.cpp $(BUILD)/libmrts_model.a $(HEADERS)
	$(CXX) $(CPPFLAGS) -I$(TESTS) $(CXXFLAGS) $< $(BUILD)/libmrts_model.a -o $@

slg: $(BUILD)/check_slg
	cd $(ROOT) && python3 -m tools.casecomp tests/cases/compiler/slg_line.yaml $(BUILD)/slg
	$(BUILD)/check_slg $(BUILD)/slg
