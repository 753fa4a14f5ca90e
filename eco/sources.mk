# ECO 2 (release 1.5): the patch set of eco/ applied to a copy of the sources, which keeps the time stamp of
# every file whose content stays
ECO_SRC := build/eco2/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb model tests design.json
ECO_RTL = $(ECO_SRC)/rtl/hoc_pkg.sv $(filter-out $(ECO_SRC)/rtl/hoc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_MODELS = $(wildcard $(ECO_SRC)/sim/*.v) $(wildcard $(ECO_SRC)/sim/kit/*.v)
ECO_BENCH = $(sort $(wildcard $(ECO_SRC)/tb/*.sv))
ECO_SIM_ROOT := build/eco2/sim

.PHONY: eco-sources eco-sim eco-model eco-cases eco-sim-columns eco-locked
eco-sources:
	@scripts/patch_sources.sh $(ECO_SRC) $(ECO_PATCHES)

# Each run of a design description's bench, with its own plusargs, through the sim target: $(1) is the
# design.json, $(2) the simulation folder, $(3) the make variables of the sources, and $(4) is - where
# failing runs must not stop make. TEST=name runs only the runs of that test.
define eco_bench_runs
	@mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) \
		> $(2)/runs.txt || { echo "no bench runs in $(1)"; exit 1; }
	$(4)@status=0; while read -r run; do \
		test=$$(echo "$$run" | sed -n 's/^.*+test=\([^ ]*\).*$$/\1/p'); \
		[ -n "$$test" ] || { echo "no test in the run '$$run'"; status=1; continue; }; \
		[ -z "$(TEST)" ] || [ "$$test" = "$(TEST)" ] || continue; \
		$(MAKE) --no-print-directory sim SIM_ROOT=$(2) TEST=$$test \
			SIM_PLUSARGS="$$(echo "$$run" | sed 's/+test=[^ ]*//')" $(3) < /dev/null || status=1; \
	done < $(2)/runs.txt; exit $$status
endef

ECO_SOURCES = RTL="$(ECO_RTL)" MODELS="$(ECO_MODELS)" BENCH="$(ECO_BENCH)"

# the patched bench on the patched RTL, every run of the patched design description
eco-sim: eco-sources
	$(call eco_bench_runs,$(ECO_SRC)/design.json,$(ECO_SIM_ROOT),$(ECO_SOURCES))

# the patched model's own checks, and its generator, which must remake every locked case byte for byte and
# every case of the patched copy as the patches hold it
ECO_CASES := build/eco2/cases
ECO_LOCKED_CASES := edges8 full16 mixed no_return seam

eco-model: eco-sources
	python3 $(ECO_SRC)/model/test_model.py

# The generator of a patched copy, $(1), into $(2): it must remake every locked case byte for byte and every
# case of the copy as the patches hold it. $(3) names the target in its messages.
define patched_cases
	@rm -rf $(2)
	@python3 $(1)/model/gen_cases.py --out $(2) > $(2).log 2>&1 \
		|| { tail -5 $(2).log; echo "$(3): the generator stopped"; exit 1; }
	@status=0; for case in $(ECO_LOCKED_CASES); do \
		diff -rq tests/cases/$$case $(2)/$$case || { echo "$(3): $$case differs from the locked case"; status=1; }; \
	done; \
	diff -rq -x README.rst $(1)/tests/cases $(2) || { echo "$(3): the patched cases differ from the generator's"; status=1; }; \
	[ $$status = 0 ] && echo "$(3): $(ECO_LOCKED_CASES) identical to the locked cases, and" \
		"$$(cd $(2) && find . -name info.txt | sed 's|^\./||; s|/info.txt$$||' | sort | tr '\n' ' ')to the patched copy's"; \
	exit $$status
endef

eco-cases: eco-sources
	$(call patched_cases,$(ECO_SRC),$(ECO_CASES),eco-cases)

# test mixed at both ends of the COLUMNS range on the patched sources
eco-sim-columns: eco-sources
	@status=0; for columns in 3 9; do \
		echo "COLUMNS=$$columns"; \
		$(MAKE) --no-print-directory sim COLUMNS=$$columns TEST=mixed SIM_ROOT=$(ECO_SIM_ROOT) $(ECO_SOURCES) \
			SIM_PLUSARGS=+cases=$(ECO_SRC)/tests/cases/ || status=1; \
	done; exit $$status

# The bench writes MISMATCH only while it reads 0, so on the patched RTL it fails at its ID reads alone.
ECO_LOCKED_ROOT := build/eco2/sim-locked
ECO_ID_READ := ERROR (register 0x0000 reads 0x484f4303, expected 0x484f4302|ID reads 0x484f4303)

# The locked bench and cases, with the runs of release 1.4's design description, on the RTL and models given
# as make variables in $(1), in the simulation folder $(2). It must fail at its ID reads, which match $(3), and
# nowhere else: the target passes when some run fails, every error is an ID read and every run without one
# passes. $(4) names the target in its messages.
define locked_bench
	@mkdir -p $(2)/columns$(COLUMNS)
	@find $(2)/columns$(COLUMNS) -maxdepth 1 -name '*.log' ! -name build.log -delete
	$(call eco_bench_runs,design.json,$(2),$(1) BENCH="$(sort $(wildcard tb/*.sv))",-)
	@status=0; failed=0; for log in $(2)/columns$(COLUMNS)/*.log; do \
		[ "$$(basename $$log)" = build.log ] && continue; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		errors=$$(grep -c 'ERROR' $$log); \
		reads=$$(grep -cE '$(3)' $$log); \
		echo "$$(basename $$log .log): $${verdict:-no verdict}, $$errors errors, $$reads of them ID reads"; \
		[ "$$errors" = "$$reads" ] || { grep 'ERROR' $$log | grep -vE '$(3)' | head -5; status=1; }; \
		[ -n "$$verdict" ] || status=1; \
		[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" != 0 ] && status=1; \
		[ "$$verdict" = "BENCH FAIL" ] && [ "$$errors" = 0 ] && status=1; \
		[ "$$verdict" = "BENCH FAIL" ] && failed=$$((failed + 1)); \
		grep -h 'too many errors' $$log | sed "s|^|  $$(basename $$log .log) |"; \
	done; \
	echo "failing lines:"; cat $(2)/columns$(COLUMNS)/*.log | grep 'ERROR' | sed 's/^.*ERROR //' | sort | uniq -c; \
	[ $$failed -gt 0 ] || { echo "$(4): no run failed"; status=1; }; \
	[ $$status = 0 ] && echo "$(4): the locked bench fails $$failed runs on the patched RTL, at ID reads alone"; \
	exit $$status
endef

eco-locked: eco-sources
	$(call locked_bench,RTL="$(ECO_RTL)" MODELS="$(ECO_MODELS)",$(ECO_LOCKED_ROOT),$(ECO_ID_READ),eco-locked)
