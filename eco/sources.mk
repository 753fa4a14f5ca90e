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
# Each call patches a folder of its own and copies only what changed, so that calls side by side agree.
eco-sources:
	@mkdir -p $(dir $(ECO_SRC)) && new=$$(mktemp -d $(ECO_SRC).new.XXXXXX) || exit 1; \
	cp -r $(ECO_COPIED) $$new/ || exit 1; \
	for patch in $(ECO_PATCHES); do \
		patch -p1 -d $$new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch \
			|| { echo "eco-sources: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	python3 scripts/eco_design.py $$new/design.json $(ECO_SRC) || { rm -rf $$new; exit 1; }; \
	mkdir -p $(ECO_SRC) && rsync -rc --delete $$new/ $(ECO_SRC)/; status=$$?; rm -rf $$new; exit $$status
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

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

eco-cases: eco-sources
	@rm -rf $(ECO_CASES)
	@python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_CASES).log 2>&1 \
		|| { tail -5 $(ECO_CASES).log; echo "eco-cases: the generator stopped"; exit 1; }
	@status=0; for case in $(ECO_LOCKED_CASES); do \
		diff -rq tests/cases/$$case $(ECO_CASES)/$$case || { echo "eco-cases: $$case differs from the locked case"; status=1; }; \
	done; \
	diff -rq -x README.rst $(ECO_SRC)/tests/cases $(ECO_CASES) || { echo "eco-cases: the patched cases differ from the generator's"; status=1; }; \
	[ $$status = 0 ] && echo "eco-cases: $(ECO_LOCKED_CASES) identical to the locked cases, and" \
		"$$(cd $(ECO_CASES) && find . -name info.txt | sed 's|^\./||; s|/info.txt$$||' | sort | tr '\n' ' ')to the patched copy's"; \
	exit $$status

# test mixed at both ends of the COLUMNS range on the patched sources
eco-sim-columns: eco-sources
	@status=0; for columns in 3 9; do \
		echo "COLUMNS=$$columns"; \
		$(MAKE) --no-print-directory sim COLUMNS=$$columns TEST=mixed SIM_ROOT=$(ECO_SIM_ROOT) $(ECO_SOURCES) \
			SIM_PLUSARGS=+cases=$(ECO_SRC)/tests/cases/ || status=1; \
	done; exit $$status

# The locked bench and cases, with the runs of release 1.4's design description, on the patched RTL. The
# bench writes MISMATCH only while it reads 0, so it must fail at its ID reads and nowhere else: the target
# passes when some run fails, every error is an ID read and every run without one passes.
ECO_LOCKED_ROOT := build/eco2/sim-locked
ECO_ID_READ := ERROR (register 0x0000 reads 0x484f4303, expected 0x484f4302|ID reads 0x484f4303)

eco-locked: eco-sources
	@mkdir -p $(ECO_LOCKED_ROOT)/columns$(COLUMNS)
	@find $(ECO_LOCKED_ROOT)/columns$(COLUMNS) -maxdepth 1 -name '*.log' ! -name build.log -delete
	$(call eco_bench_runs,design.json,$(ECO_LOCKED_ROOT),RTL="$(ECO_RTL)" MODELS="$(ECO_MODELS)",-)
	@status=0; failed=0; for log in $(ECO_LOCKED_ROOT)/columns$(COLUMNS)/*.log; do \
		[ "$$(basename $$log)" = build.log ] && continue; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		errors=$$(grep -c 'ERROR' $$log); \
		reads=$$(grep -cE '$(ECO_ID_READ)' $$log); \
		echo "$$(basename $$log .log): $${verdict:-no verdict}, $$errors errors, $$reads of them ID reads"; \
		[ "$$errors" = "$$reads" ] || { grep 'ERROR' $$log | grep -vE '$(ECO_ID_READ)' | head -5; status=1; }; \
		[ -n "$$verdict" ] || status=1; \
		[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" != 0 ] && status=1; \
		[ "$$verdict" = "BENCH FAIL" ] && [ "$$errors" = 0 ] && status=1; \
		[ "$$verdict" = "BENCH FAIL" ] && failed=$$((failed + 1)); \
		grep -h 'too many errors' $$log | sed "s|^|  $$(basename $$log .log) |"; \
	done; \
	echo "failing lines:"; cat $(ECO_LOCKED_ROOT)/columns$(COLUMNS)/*.log | grep 'ERROR' | sed 's/^.*ERROR //' | sort | uniq -c; \
	[ $$failed -gt 0 ] || { echo "eco-locked: no run failed"; status=1; }; \
	[ $$status = 0 ] && echo "eco-locked: the locked bench fails $$failed runs on the patched RTL, at ID reads alone"; \
	exit $$status
