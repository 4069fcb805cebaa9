SIGNOFF_CORES ?= 8
CONFIG := signoff/spgemm.toml

.PHONY: cases check-model bench ci ci-bench ci-early signoff own-checks

cases:
	python3 tests/gen_cases.py --lanes $(LANES)

check-model:
	python3 tests/test_model.py

bench: cases
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

ci-bench: cases check-model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-bench

ci-early: ci-place
	signoff run $(CONFIG) --early build/spgemm/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci: ci-bench ci-early check-floorplan

# The ECO revision needs only the base's final database, so it is built beside the base's
# sign-off run, and signed off after the base's own checks. That line names make itself rather
# than $(MAKE), because make -n runs a line that holds $(MAKE), and this one holds the sign-off
# run. Each status is kept, so that every step runs after a failed one too.
signoff: final
	@mkdir -p build/signoff
	make eco > build/signoff/eco_build.log 2>&1 & \
	  signoff run $(CONFIG) --record -j $(SIGNOFF_CORES); echo $$? > build/signoff/status; \
	  wait $$!; echo $$? > build/signoff/eco_build_status
	$(MAKE) -k own-checks; echo $$? > build/signoff/checks_status
	$(MAKE) eco-signoff; echo $$? > build/signoff/eco_status
	exit $$(( $$(cat build/signoff/status) || $$(cat build/signoff/checks_status) || $$(cat build/signoff/eco_status) ))

own-checks: final build/spgemm/final.spef
	$(MAKE) -k scan-shift xcheck XCHECK_NETLIST=build/spgemm/final.v vt-mix clock-report \
	  CTS_ODB=build/spgemm/final.odb CTS_SPEF=build/spgemm/final.spef check-floorplan

CACHE_RTL := rtl/spgemm_cache.v rtl/spgemm_cache_arbiter.v rtl/spgemm_cache_lru.v rtl/spgemm_cache_miss_table.v \
  rtl/spgemm_cache_read_queue.v rtl/spgemm_sram_tag.v rtl/spgemm_sram_data.v models/fakeram7_128x64.v models/fakeram7_64x256.v

# cache unit testbench at every LANES in range; it prints PASS or FAIL before the simulator's own report
unit-cache:
	@mkdir -p build/unit
	@for lanes in 6 7 8 9 10; do \
	  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$$lanes \
	    --top-module spgemm_cache_tb -Mdir build/unit/cache_$$lanes tests/unit/spgemm_cache_tb.sv $(CACHE_RTL) \
	    > build/unit/cache_$$lanes.build.log 2>&1 || { tail -20 build/unit/cache_$$lanes.build.log; exit 1; }; \
	  build/unit/cache_$$lanes/Vspgemm_cache_tb > build/unit/cache_$$lanes.log 2>&1; \
	  result=$$(grep -xE 'PASS|FAIL.*' build/unit/cache_$$lanes.log | tail -1); \
	  echo "LANES $$lanes: $${result:-no result}"; \
	  [ "$$result" = PASS ] || exit 1; \
	done
