SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := ltm_lane ltm_grid ltm_top
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := build/kit/lib

.PHONY: all synth ci signoff kit FORCE $(addprefix synth-,$(LEVELS))
.DELETE_ON_ERROR:

all: synth

# STAGE HELPER
# A stage runs only when the content of its inputs has changed since its stamp was written, so that a
# restored build/ is reused after a fresh checkout, whatever the file dates. Arguments: stamp, inputs, command.
define stage
	mkdir -p $(dir $(1))
	@hash=$$( { sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum | cut -c1-32 ); \
	if [ -f $@ ] && [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$@: inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  $(3); \
	  echo "$$hash" > $(1); \
	fi
endef

# KIT LIBRARIES
# ABC cannot read the kit's compressed Liberty, so the cell libraries are unpacked once.
KIT_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS FF TT,\
  $(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120.lib) \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib))

kit: $(addprefix $(KIT_LIB)/,$(KIT_CELL_LIBS))

$(KIT_LIB)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	mkdir -p $(KIT_LIB)
	zcat $< > $@

# SYNTHESIS
RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_ltm_lane := $(RTL_COMMON) $(wildcard rtl/lane/*.sv)
RTL_ltm_grid := $(RTL_COMMON) $(wildcard rtl/grid/*.sv)
RTL_ltm_top := $(RTL_COMMON) $(wildcard rtl/top/*.sv rtl/lane/*.sv rtl/grid/*.sv)

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

build/%/synth.v: FORCE | kit
	$(call stage,build/$*/synth.stamp,$(RTL_$*) flow/lib/synth.tcl flow/$*/setup.tcl,LEVEL=$* yosys -q -c flow/lib/synth.tcl -l build/$*/synth.log)
	cat build/$*/synth_cells.txt

FORCE:

-include flow/physical.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps.sh

# OWN CHECKS ON THE ROUTED LEVELS
.PHONY: own-checks-phys
own-checks-phys: $(foreach level,$(LEVELS),build/$(level)/final.odb)
	scripts/own_checks_phys.sh --jobs 3

# SIGN-OFF
# Builds every level to GDS and its hand-off views, runs every check at every level, then the project's own
# checks. Each level's sign-off starts once its layout is built, so that with make -j the partitions' runs go
# on beside the top's flow; the top's waits for the partitions', since it finds their runs under
# build/signoff. A level whose layout is missing fails there. Each run's exit status is kept in
# build/signoff_status and read at the end, so that one failing level does not stop the others.
SIGNOFF_JOBS ?= 3
SIGNOFF_FLAGS ?=
.PHONY: signoff-levels $(addprefix signoff-,$(LEVELS))
signoff-levels: $(addprefix signoff-,$(LEVELS))

define signoff_level
signoff-$(1): $(2)
	mkdir -p build/signoff_status
	rm -f build/signoff_status/$(1).rc
	rc=0; signoff run -j $$(or $$(SIGNOFF_JOBS_$(1)),$$(SIGNOFF_JOBS)) $$(SIGNOFF_FLAGS) signoff/$(1).toml \
	  > build/signoff_status/$(1).log 2>&1 || rc=$$$$?; echo $$$$rc > build/signoff_status/$(1).rc; \
	  grep -E "^SIGNOFF" build/signoff_status/$(1).log || true
endef

$(eval $(call signoff_level,ltm_lane,ltm_lane-final))
$(eval $(call signoff_level,ltm_grid,ltm_grid-final))
$(eval $(call signoff_level,ltm_top,ltm_top-final signoff-ltm_lane signoff-ltm_grid))

# The make ends with a summary: each level's verdict line, then the own checks'. It exits 0 when every level
# ends SIGNOFF PASS or OPEN and the own checks PASS or OPEN (every failure a listed miss of signoff/pending);
# only SIGNOFF PASS at every level and PASS of the own checks sign the block off.
signoff: synth
	status=0; handoff=PASS; sim=PASS; \
	$(MAKE) signoff-levels handoff || { status=1; handoff=FAIL; }; \
	for level in $(LEVELS); do \
	  rc=$$(cat build/signoff_status/$$level.rc 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	scripts/own_checks_sim.sh || { status=1; sim=FAIL; }; \
	scripts/own_checks_phys.sh || status=1; \
	echo "=== make signoff"; \
	for level in $(LEVELS); do \
	  verdict=$$(grep -h "^SIGNOFF" build/signoff_status/$$level.log 2>/dev/null | tail -1); \
	  echo "$$level: $${verdict:-no verdict}"; \
	done; \
	echo "layouts, views and hand-off: $$handoff"; \
	echo "own simulation checks: $$sim"; \
	echo "own physical checks: $$(tail -1 build/flat/final/own_checks_phys.rpt 2>/dev/null || echo no verdict)"; \
	grep -h "^OPEN " build/flat/final/summary.rpt 2>/dev/null || true; \
	exit $$status
