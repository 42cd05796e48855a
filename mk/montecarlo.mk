# Stimulus library, its unit test and the Monte Carlo figures
MC_BUILD := $(BUILD)/montecarlo
MC_CXX ?= g++
MC_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MC_THREADS ?= 12
# W in chips. 128 gives the release 1.0 figures for comparison.
MC_WINDOW ?= 141
MC_MODEL_LIB := $(BUILD)/model/libuadmodel.a
MC_FRAMES := $(sort $(wildcard tests/cases/frames/*.txt))

.PHONY: stimulus stimulus-test montecarlo montecarlo-smoke
stimulus: $(MC_BUILD)/libuadstim.a

$(MC_BUILD)/stimulus.o: model/stimulus.cpp model/stimulus.h $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MC_CXX) $(MC_CXXFLAGS) -Imodel -c $< -o $@

$(MC_BUILD)/libuadstim.a: $(MC_BUILD)/stimulus.o
	rm -f $@
	ar rcs $@ $^

$(MC_BUILD)/test_stimulus: model/tests/test_stimulus.cpp model/stimulus.h $(MODEL_HEADERS) $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB)
	$(MC_CXX) $(MC_CXXFLAGS) -Imodel $< $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB) -o $@

$(MC_BUILD)/montecarlo: model/montecarlo.cpp model/stimulus.h $(MODEL_HEADERS) $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB)
	$(MC_CXX) $(MC_CXXFLAGS) -pthread -Imodel $< $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB) -o $@

stimulus-test: $(MC_BUILD)/test_stimulus
	@test -n "$(MC_FRAMES)" || { echo "stimulus-test: no scenarios in tests/cases/frames"; exit 1; }
	timeout 120 $(MC_BUILD)/test_stimulus $(MC_FRAMES)

# CI: a few hundred subframes at -6 dB, failing on a crash or an absurd figure
montecarlo-smoke: stimulus-test $(MC_BUILD)/montecarlo
	timeout 120 $(MC_BUILD)/montecarlo --smoke --window $(MC_WINDOW) --threads 2 --out $(MC_BUILD)/smoke.txt

# Full figures, outside CI. Exits 1 when a bar is missed.
montecarlo: $(MC_BUILD)/montecarlo
	$(MC_BUILD)/montecarlo --window $(MC_WINDOW) --threads $(MC_THREADS) --out $(MC_BUILD)/results.txt

# Leading-edge estimators compared on dumped profiles (runs/montecarlo/attempts.sh)
$(MC_BUILD)/edge_study: model/edge_study.cpp model/stimulus.h $(MODEL_HEADERS) $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB)
	$(MC_CXX) $(MC_CXXFLAGS) -Imodel $< $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB) -o $@

# Pair bounds of the Monte Carlo code banks and the guard limits they give (runs/montecarlo/attempts.sh)
$(MC_BUILD)/guard_study: model/guard_study.cpp model/stimulus.h $(MODEL_HEADERS) $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB)
	$(MC_CXX) $(MC_CXXFLAGS) -Imodel $< $(MC_BUILD)/libuadstim.a $(MC_MODEL_LIB) -o $@

# Floor and level taps around the end of a noise step and a run of strong accesses (runs/montecarlo/attempts.sh)
$(MC_BUILD)/floor_study: model/floor_study.cpp
	@mkdir -p $(dir $@)
	$(MC_CXX) $(MC_CXXFLAGS) $< -o $@
