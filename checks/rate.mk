# ============================================================================
# rate.mk : sustained workload at LANES = 8
# ============================================================================

RATE       := $(BUILD)/rate
RATE_CASES := workload workload_sorted
# Another coordinate front end can be given to see the check fail.
RATE_COORD_IN ?= rtl/top/coord_in.sv

.PHONY: check-rate-lanes8

# The sign-off bench runs the design as built, at LANES = 4. Both key orders
# of the workload also run at LANES = 8, from a copy of the package with the
# other lane count, and must pass the bench's rate check there.
$(RATE)/files.f: $(GATESIM)/cells.f design.json rtl/common/sbu_pkg.sv FORCE
	mkdir -p $(RATE)
	sed 's/^\(  localparam int LANES = \)4;$$/\18;/' rtl/common/sbu_pkg.sv > $(RATE)/sbu_pkg.sv
	grep -qx '  localparam int LANES = 8;' $(RATE)/sbu_pkg.sv
	$(call gate_files,$@,$(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  swap = {"rtl/common/sbu_pkg.sv": "$(RATE)/sbu_pkg.sv", "rtl/top/coord_in.sv": "$(RATE_COORD_IN)"}; \
	  print(" ".join(swap.get(f, f) for f in d["files"] + d["bench"]["files"]))'))

check-rate-lanes8: $(RATE)/files.f
	@for run in $(RATE_CASES); do \
	  echo "simulation: sbu_tb +test=workload +case=$$run +lanes=8"; \
	  $(call gate_sim,sbu_tb,$(RATE)/files.f,$(RATE)/$$run.log,+test=workload +case=$$run +lanes=8); \
	  grep -E '^[0-9]+ coordinates in|slots per row|^BENCH' $(RATE)/$$run.log; \
	  grep -qx 'BENCH PASS' $(RATE)/$$run.log && ! grep -q 'BENCH FAIL' $(RATE)/$$run.log \
	    && grep -qx 'simulation exit 0' $(RATE)/$$run.log || { echo "$$run at LANES = 8: FAIL"; exit 1; }; \
	done
