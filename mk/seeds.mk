# place and route of both variants on the committed seed and three others, side by side, one
# netlist per variant; SHELL_STUB=1 runs the shell around the unit-test stub instead
SEED_COMMITTED := $(shell cat flow/seed)
SEED_LIST := $(SEED_COMMITTED) $(wordlist 1,3,$(filter-out $(SEED_COMMITTED),1 2 3 4 5))
SEED_VARIANTS := a b
SEED_JOBS ?= 8
# a run past this many seconds counts as failed
SEED_TIMEOUT ?= 14400

ifeq ($(SHELL_STUB),1)
SEED_ROOT := $(BUILD)/pnr-stub
SEED_CROSSINGS := tests/cases/crossings/stub.yaml
else
SEED_ROOT := $(BUILD)/pnr
SEED_CROSSINGS := flow/crossings.yaml
endif
SEED_RUNS := $(foreach variant,$(SEED_VARIANTS),$(foreach seed,$(SEED_LIST),$(SEED_ROOT)/$(variant)/seed$(seed)))

.PHONY: pnr-seeds seed-runs test-timing

pnr-seeds:
	$(MAKE) --no-print-directory -j$(SEED_JOBS) seed-runs
	status=0; \
	$(PYTHON) scripts/seed_report.py --committed $(SEED_COMMITTED) --list $(SEED_CROSSINGS) \
	  --command "make pnr-seeds$(if $(filter 1,$(SHELL_STUB)), SHELL_STUB=1)" --out $(SEED_ROOT)/seeds.md \
	  $(SEED_RUNS) || status=1; \
	$(PYTHON) scripts/check_shell_placement.py --placement flow/shell_placement.json \
	  $(foreach run,$(SEED_RUNS),$(run)/tpg_top_routed.json) || status=1; \
	exit $$status

RELEASE_TARGETS += pnr-seeds

seed-runs: $(foreach run,$(SEED_RUNS),seed-run-$(subst /,-,$(patsubst $(SEED_ROOT)/%,%,$(run))))

# netlists
.PHONY: $(addprefix seed-netlist-,$(SEED_VARIANTS))
ifeq ($(SHELL_STUB),1)
$(addprefix seed-netlist-,$(SEED_VARIANTS)): seed-netlist-%:
	mkdir -p $(SEED_ROOT)/$*
	PART_SOURCES="rtl/mem/mem_sdp_2clk.sv tb/unit/shell/partition_stub.sv" SHELL_SOURCES="$(SHELL_SOURCES)" \
	  JSON=$(SEED_ROOT)/$*/tpg_top.json STAT=$(SEED_ROOT)/$*/synth_stat.txt \
	  yosys -q -l $(SEED_ROOT)/$*/synth.log -c flow/synth.tcl
else
$(addprefix seed-netlist-,$(SEED_VARIANTS)): seed-netlist-%:
	$(MAKE) --no-print-directory synth VARIANT=$*
endif

# one run: nextpnr keeps its exit status (a timing failure is not fatal here), the report checks it
define seed_run
.PHONY: seed-run-$(1)-seed$(2)
seed-run-$(1)-seed$(2): seed-netlist-$(1)
	rm -rf $(SEED_ROOT)/$(1)/seed$(2)
	mkdir -p $(SEED_ROOT)/$(1)/seed$(2)
	NEXTPNR_SEED=$(2) VARIANT=$(1) CLOCK_DELAYS=$(SEED_ROOT)/$(1)/seed$(2)/clock_delays.json timeout $(SEED_TIMEOUT) \
	  flow/nextpnr.sh $(SEED_ROOT)/$(1)/tpg_top.json $(SEED_ROOT)/$(1)/seed$(2)/report.json \
	  $(SEED_ROOT)/$(1)/seed$(2)/tpg_top.config -l $(SEED_ROOT)/$(1)/seed$(2)/pnr.log \
	  --post-route flow/clock_delays.py > $(SEED_ROOT)/$(1)/seed$(2)/nextpnr.out 2>&1; \
	  echo $$$$? > $(SEED_ROOT)/$(1)/seed$(2)/nextpnr.status
	ecppack --input $(SEED_ROOT)/$(1)/seed$(2)/tpg_top.config --bit $(SEED_ROOT)/$(1)/seed$(2)/tpg_top.bit \
	  > $(SEED_ROOT)/$(1)/seed$(2)/pack.out 2>&1; echo $$$$? > $(SEED_ROOT)/$(1)/seed$(2)/pack.status
	$(PYTHON) scripts/check_shell_placement.py $(SEED_ROOT)/$(1)/seed$(2)/tpg_top_routed.json \
	  --placement flow/shell_placement.json > $(SEED_ROOT)/$(1)/seed$(2)/shell.out 2>&1; \
	  echo $$$$? > $(SEED_ROOT)/$(1)/seed$(2)/shell.status
	$(PYTHON) scripts/placement_picture.py $(SEED_ROOT)/$(1)/seed$(2)/tpg_top_routed.json \
	  $(SEED_ROOT)/$(1)/seed$(2)/placement.png > $(SEED_ROOT)/$(1)/seed$(2)/picture.out 2>&1 || true
endef
$(foreach variant,$(SEED_VARIANTS),$(foreach seed,$(SEED_LIST),$(eval $(call seed_run,$(variant),$(seed)))))

# timing and crossing checks against short cases, and the hold case through the tools
test-timing:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_timing.py tests/test_seed_report.py

TEST_TARGETS += test-timing
