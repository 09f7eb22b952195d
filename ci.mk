CI_DIR := build/ci
CI_CORES := 4
comma := ,

.PHONY: ci ci-mutants ci-model ci-bench ci-place-slice ci-equivalence ci-place-top ci-place-square ci-validate-square ci-early \
	ci-placement-checks ci-floorplan-checks ci-coverage

# Runs one landing step, adds its time to the record and stops at its failure.
define ci_step
@echo "ci: $(1)"
@start=$$(date +%s); \
$(MAKE) --no-print-directory $(2) || { echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/times.txt
endef

ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	$(call ci_step,model tests,ci-model)
	$(call ci_step,benches,ci-bench)
	$(call ci_step,coverage,ci-coverage)
	$(call ci_step,slice placement,ci-place-slice)
	$(call ci_step,slice equivalence,ci-equivalence)
	$(call ci_step,top placement,ci-place-top)
	$(call ci_step,derivative placement,ci-place-square)
	$(call ci_step,derivative configurations,ci-validate-square)
	$(call ci_step,early sign-off,ci-early)
	$(call ci_step,placement checks,ci-placement-checks)
	$(call ci_step,floorplan checks,ci-floorplan-checks)
	$(call ci_step,mutants,ci-mutants)
	@cat $(CI_DIR)/times.txt
	@echo "ci: every step passed"

# A layout session on one level, with the end of its log shown when it fails.
define ci_layout
@mkdir -p $(dir $(3))
@echo "$(1): $(notdir $(basename $(3)))"
@LEVEL=$(1) BUILD_DIR=build/$(1) $(4) $(call layout,$(2),$(3)) || { tail -n 30 $(3); exit 1; }
endef

# SIGN-OFF RUNS
# A run passes on exit 0 with a verdict line of PASS, OPEN or PARTIAL. Each run gets its own folder,
# because the command empties its folder first.
define signoff_run
@mkdir -p $(CI_DIR)
@echo "signoff: $(2)"
@signoff run $(1) -j $(CI_CORES) --out $(CI_DIR)/$(2) $(3) > $(CI_DIR)/$(2).log 2>&1; \
status=$$?; \
verdict=$$(tail -n 1 $(CI_DIR)/$(2).log); \
grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF' $(CI_DIR)/$(2).log; \
case "$$status $$verdict" in \
  "0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*|"0 SIGNOFF PARTIAL"*) ;; \
  *) tail -n 40 $(CI_DIR)/$(2).log; echo "signoff: $(2) did not pass (exit $$status)"; exit 1 ;; \
esac
endef

# MODEL
# pytest exits 5 when it collects no test, which fails this step as it should.
ci-model:
	python3 -m pytest -q model
	$(MAKE) --no-print-directory cases

# BENCHES
ci-bench:
	$(call signoff_run,signoff/pcr_slice.toml,slice_bench,--only lock$(comma)design$(comma)bench)
	$(call signoff_run,signoff/pcr_top.toml,top_bench,--only lock$(comma)design$(comma)bench)
	$(MAKE) --no-print-directory check-alarm-count

ci-coverage:
	$(call signoff_run,signoff/pcr_slice.toml,slice_coverage,--only coverage)
	$(call signoff_run,signoff/pcr_top.toml,top_coverage,--only coverage)

ci-mutants:
	$(call signoff_run,signoff/pcr_slice.toml,slice_mutants,--only mutants)
	$(call signoff_run,signoff/pcr_top.toml,top_mutants,--only mutants)

# PLACEMENT
ci-place-slice:
	$(MAKE) --no-print-directory place-slice

# The top reads the views of the slice, which its rules rebuild as needed.
ci-place-top:
	$(MAKE) --no-print-directory place-top

# The near-square derivative, its slice to views and its top placed.
ci-place-square:
	$(MAKE) --no-print-directory place-slice-square place-top-square

ci-validate-square:
	signoff validate signoff/pcr_slice_square.toml
	signoff validate signoff/pcr_top_square.toml
	signoff validate signoff/pcr_top_square_full_deck.toml

# EQUIVALENCE
# The proof runs in the real folder behind any link in the path, with its inputs one folder below.
EQUIVALENCE_DIR := $(CI_DIR)/equivalence
SLICE_PLACE_DIR := build/pcr_slice/place
SLICE_RTL := rtl/pcr_pkg.sv $(sort $(wildcard rtl/pcr_slice*.sv)) rtl/pcr_sram_1p_512x64.sv
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

ci-equivalence:
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	$(call ci_layout,pcr_slice,flow/netlist.tcl,$(EQUIVALENCE_DIR)/netlist.log)
	cp $(SLICE_PLACE_DIR)/pcr_slice_no_scan_out.v $(EQUIVALENCE_DIR)/in/netlist.v
	cp $(CELL_LIBERTY) $(BANK_LIBERTY) $(EQUIVALENCE_DIR)/in/
	$(call equivalence_reference,pcr_slice,$(CELL_LIBERTY) $(BANK_LIBERTY),$(EQUIVALENCE_DIR)/in/reference.v,$(SLICE_RTL),$(EQUIVALENCE_DIR)/reference.log) \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp tools/equiv/pcr_slice.yaml $(EQUIVALENCE_DIR)/job.yaml
	@folder=$$(cd $(EQUIVALENCE_DIR) && pwd -P); \
	$(call equivalence_proof,$$folder,job.yaml,proof.log); \
	status=$$?; \
	tail -n 1 $$folder/proof.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $$folder/proof.log; echo "equivalence: not proved (exit $$status)"; exit 1; fi

# EARLY SIGN-OFF
ci-early:
	$(call signoff_run,signoff/pcr_slice.toml,slice_early,--early build/pcr_slice/place/place.def)
	$(call signoff_run,signoff/pcr_top.toml,top_early,--early build/pcr_top/place/place.def)

# PLACEMENT CHECKS
ci-placement-checks:
	$(call ci_layout,pcr_slice,flow/checks.tcl,$(CI_DIR)/slice_checks.log,CHECKS_DIR=$(CI_DIR)/slice_checks)
	@grep '^checks:' $(CI_DIR)/slice_checks.log
	$(call ci_layout,pcr_top,flow/checks.tcl,$(CI_DIR)/top_checks.log,CHECKS_DIR=$(CI_DIR)/top_checks)
	@grep '^checks:' $(CI_DIR)/top_checks.log

# FLOORPLAN CHECKS
ci-floorplan-checks:
	for level in pcr_slice pcr_top pcr_slice_square pcr_top_square; do \
	  python3 scripts/check_floorplan.py $$level --settings flow/$$level.tcl \
	    --floorplan build/$$level/floorplan/floorplan.settings --def build/$$level/place/place.def \
	    --chains build/$$level/place/scan_chains.txt || exit 1; \
	done
